// ============================================================================
// gpm_intra_shifter.sv : intra reference window and segment select
// ============================================================================

module gpm_intra_shifter (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         bus_valid,
  input  logic [7:0]   bus_low,
  input  logic [7:0]   bus_high,
  input  logic [79:0]  bus_data,
  input  logic         main_fill_valid,
  input  logic [7:0]   main_fill_low,
  input  logic [9:0]   main_fill_value,
  input  logic         side_fill_valid,
  input  logic [7:0]   side_fill_high,
  input  logic [9:0]   side_fill_value,
  input  logic         corner_valid,
  input  logic [7:0]   corner_position,
  input  logic [9:0]   corner_value,
  input  logic         select_valid,
  input  logic [7:0]   select_base,
  input  logic [7:0]   left_coarse,
  input  logic [7:0]   left_fine,
  output logic [239:0] segment,
  output logic [9:0]   left
);

  localparam int SIZE = 129;
  localparam int SEGMENT = 24;
  localparam int SPAN = SIZE + SEGMENT - 1;

  // ---------------------------------------------------------------------------
  // Reference window
  // ---------------------------------------------------------------------------

  logic [9:0] window [0:SIZE-1];

  for (genvar p = 0; p < SIZE; p++) begin : g_position
    logic       bus_hit;
    logic       corner_hit;
    logic       main_hit;
    logic       side_hit;
    logic       write;
    logic [9:0] value;
    logic       sample_clk;
    logic [9:0] sample_q;

    assign bus_hit    = bus_valid & (8'(p) >= bus_low) & (8'(p) <= bus_high);
    assign corner_hit = ((p == 0) || (p == 63) || (p == 64)) & corner_valid & (corner_position == 8'(p));
    assign main_hit   = (p >= 1) & main_fill_valid & (8'(p) >= main_fill_low);
    assign side_hit   = (p <= 63) & side_fill_valid & (8'(p) <= side_fill_high);
    assign write      = bus_hit | corner_hit | main_hit | side_hit;

    always_comb begin
      if (bus_hit) begin
        value = bus_data[10*(p%8) +: 10];
      end else if (corner_hit) begin
        value = corner_value;
      end else if (main_hit) begin
        value = main_fill_value;
      end else begin
        value = side_fill_value;
      end
    end

    gpm_clock_gate u_gate_sample (
      .clk         (clk),
      .enable      (write),
      .reset       (rst),
      .test_enable (test_enable),
      .gated_clk   (sample_clk)
    );

    always_ff @(posedge sample_clk) begin
      sample_q <= value;
    end

    assign window[p] = sample_q;
  end

  // ---------------------------------------------------------------------------
  // Coarse segment select and left column sample
  // ---------------------------------------------------------------------------

  logic segment_clk;

  gpm_clock_gate u_gate_segment (
    .clk         (clk),
    .enable      (select_valid),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (segment_clk)
  );

  logic [239:0] segment_q;
  logic [9:0]   left_q;

  // The selects are written inside the gated register's process, so that a
  // simulator evaluates them only at the gated edges; the logic in front of
  // the registers is the same as for a separate combinational block.
  always_ff @(posedge segment_clk) begin : select
    // Positions past the window end read its last sample, which is the
    // reference clamp for positive angles.
    logic [9:0] level [0:8][0:SPAN-1];
    // left column sample p(-1, y) at window position 63 - y, selected by
    // one-hot groups of eight and single steps
    logic [9:0] left_near [0:7];
    logic [9:0] left_sample;

    for (int i = 0; i < SPAN; i++) begin
      level[8][i] = window[(i < SIZE) ? i : SIZE - 1];
    end
    for (int l = 7; l >= 0; l--) begin
      for (int i = 0; i < SPAN; i++) begin
        if (select_base[l] && (i + (1 << l) < SPAN)) begin
          level[l][i] = level[l+1][i + (1 << l)];
        end else begin
          level[l][i] = level[l+1][i];
        end
      end
    end

    left_sample = 10'd0;
    for (int c = 0; c < 8; c++) begin
      left_near[c] = 10'd0;
      for (int f = 0; f < 8; f++) begin
        left_near[c] = left_near[c] | ({10{left_fine[f]}} & window[8*c+f]);
      end
      left_sample = left_sample | ({10{left_coarse[c]}} & left_near[c]);
    end

    for (int i = 0; i < SEGMENT; i++) begin
      segment_q[10*i +: 10] <= level[0][i];
    end
    left_q <= left_sample;
  end

  assign segment = segment_q;
  assign left    = left_q;

endmodule
