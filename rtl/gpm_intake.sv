// ============================================================================
// gpm_intake.sv : descriptor decode, configuration and unit queue
// ============================================================================

module gpm_intake
  import gpm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // descriptor skid buffer output
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [45:0] desc_data,

  // decoded units
  output logic        unit_valid,
  input  logic        unit_ready,
  output unit_t       unit
);

  // ---------------------------------------------------------------------------
  // Packet fields
  // ---------------------------------------------------------------------------

  logic [1:0] packet_type;
  logic [1:0] width_code;
  logic [1:0] height_code;
  logic [2:0] blend_code;
  logic [6:0] intra_mode;
  logic       above_avail;
  logic       left_avail;
  logic [4:0] above_right;
  logic [4:0] below_left;
  logic [3:0] range_field;

  assign packet_type = desc_data[1:0];
  assign width_code  = desc_data[3:2];
  assign height_code = desc_data[5:4];
  assign blend_code  = desc_data[14:12];
  assign intra_mode  = desc_data[22:16];
  assign above_avail = desc_data[34];
  assign left_avail  = desc_data[35];
  assign above_right = desc_data[40:36];
  assign below_left  = desc_data[45:41];
  assign range_field = desc_data[5:2];

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------

  logic [3:0] search_range_q;
  logic       search_enable_q;
  logic       config_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      search_range_q  <= 4'd8;
      search_enable_q <= 1'b1;
    end else if (config_take) begin
      search_range_q  <= (range_field > 4'd8) ? 4'd8 : range_field;
      search_enable_q <= desc_data[6];
    end
  end

  // ---------------------------------------------------------------------------
  // Reserved code mapping
  // ---------------------------------------------------------------------------

  logic [4:0] right_limit;
  logic [4:0] below_limit;
  unit_t      decoded;

  // W/4 and H/4 in units of four samples
  assign right_limit = 5'd2 << width_code;
  assign below_limit = 5'd2 << height_code;

  always_comb begin
    decoded.width_code    = width_code;
    decoded.height_code   = height_code;
    decoded.partition     = desc_data[11:6];
    decoded.blend_code    = (blend_code > 3'd4) ? 3'd3 : blend_code;
    decoded.intra_part    = desc_data[15];
    decoded.intra_mode    = (intra_mode > 7'd66) ? 7'd0 : intra_mode;
    decoded.frac_x        = desc_data[26:23];
    decoded.frac_y        = desc_data[30:27];
    decoded.parity_x      = desc_data[31];
    decoded.parity_y      = desc_data[32];
    decoded.window        = desc_data[33];
    decoded.above_avail   = above_avail;
    decoded.left_avail    = left_avail;
    decoded.above_right   = !above_avail ? 5'd0 : ((above_right > right_limit) ? right_limit : above_right);
    decoded.below_left    = !left_avail ? 5'd0 : ((below_left > below_limit) ? below_limit : below_left);
    decoded.search_range  = search_range_q;
    decoded.search_enable = search_enable_q;
  end

  // ---------------------------------------------------------------------------
  // Unit queue
  // ---------------------------------------------------------------------------

  logic       queue_ready;
  logic       unit_offer;

  // non-unit packets leave at once, units wait for queue space
  assign unit_offer  = desc_valid & (packet_type == 2'd0);
  assign desc_ready  = (packet_type != 2'd0) | queue_ready;
  assign config_take = desc_valid & (packet_type == 2'd1);

  gpm_skid #(
    .WIDTH ($bits(unit_t))
  ) u_queue (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (unit_offer),
    .in_ready     (queue_ready),
    .in_data      (decoded),
    .hold         (1'b0),
    .hold_on_take (1'b0),
    .out_ready    (unit_ready),
    .out_valid    (unit_valid),
    .out_data     (unit),
    // verilator lint_off PINCONNECTEMPTY
    .occupancy    ()
    // verilator lint_on PINCONNECTEMPTY
  );

endmodule
