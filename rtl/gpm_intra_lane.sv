// ============================================================================
// gpm_intra_lane.sv : one intra lane, tap select and filter
// ============================================================================

module gpm_intra_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         tap_enable,
  input  logic         prod_enable,
  input  logic         pred_enable,
  input  logic [239:0] segment,
  input  logic [4:0]   offset,
  input  logic [4:0]   phase,
  input  logic         planar,
  input  logic         dc,
  input  logic [5:0]   x,
  input  logic [5:0]   y,
  input  logic [2:0]   log_width,
  input  logic [2:0]   log_height,
  input  logic [9:0]   left,
  input  logic [9:0]   far_right,
  input  logic [9:0]   far_below,
  input  logic [9:0]   dc_value,
  output logic [9:0]   pred
);

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  logic tap_clk;
  logic prod_clk;
  logic pred_clk;

  gpm_clock_gate u_gate_tap (
    .clk         (clk),
    .enable      (tap_enable),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (tap_clk)
  );

  gpm_clock_gate u_gate_prod (
    .clk         (clk),
    .enable      (prod_enable),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (prod_clk)
  );

  gpm_clock_gate u_gate_pred (
    .clk         (clk),
    .enable      (pred_enable),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (pred_clk)
  );

  // ---------------------------------------------------------------------------
  // Intra filter fC
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] filter_row(input logic [4:0] f);
    logic [31:0] row;
    case (f)
      5'd0:    row = {8'sd0,  8'sd0,  8'sd64, 8'sd0};
      5'd1:    row = {8'sd0,  8'sd2,  8'sd63, -8'sd1};
      5'd2:    row = {8'sd0,  8'sd4,  8'sd62, -8'sd2};
      5'd3:    row = {-8'sd1, 8'sd7,  8'sd60, -8'sd2};
      5'd4:    row = {-8'sd2, 8'sd10, 8'sd58, -8'sd2};
      5'd5:    row = {-8'sd2, 8'sd12, 8'sd57, -8'sd3};
      5'd6:    row = {-8'sd2, 8'sd14, 8'sd56, -8'sd4};
      5'd7:    row = {-8'sd2, 8'sd15, 8'sd55, -8'sd4};
      5'd8:    row = {-8'sd2, 8'sd16, 8'sd54, -8'sd4};
      5'd9:    row = {-8'sd2, 8'sd18, 8'sd53, -8'sd5};
      5'd10:   row = {-8'sd2, 8'sd20, 8'sd52, -8'sd6};
      5'd11:   row = {-8'sd3, 8'sd24, 8'sd49, -8'sd6};
      5'd12:   row = {-8'sd4, 8'sd28, 8'sd46, -8'sd6};
      5'd13:   row = {-8'sd4, 8'sd29, 8'sd44, -8'sd5};
      5'd14:   row = {-8'sd4, 8'sd30, 8'sd42, -8'sd4};
      5'd15:   row = {-8'sd4, 8'sd33, 8'sd39, -8'sd4};
      5'd16:   row = {-8'sd4, 8'sd36, 8'sd36, -8'sd4};
      5'd17:   row = {-8'sd4, 8'sd39, 8'sd33, -8'sd4};
      5'd18:   row = {-8'sd4, 8'sd42, 8'sd30, -8'sd4};
      5'd19:   row = {-8'sd5, 8'sd44, 8'sd29, -8'sd4};
      5'd20:   row = {-8'sd6, 8'sd46, 8'sd28, -8'sd4};
      5'd21:   row = {-8'sd6, 8'sd49, 8'sd24, -8'sd3};
      5'd22:   row = {-8'sd6, 8'sd52, 8'sd20, -8'sd2};
      5'd23:   row = {-8'sd5, 8'sd53, 8'sd18, -8'sd2};
      5'd24:   row = {-8'sd4, 8'sd54, 8'sd16, -8'sd2};
      5'd25:   row = {-8'sd4, 8'sd55, 8'sd15, -8'sd2};
      5'd26:   row = {-8'sd4, 8'sd56, 8'sd14, -8'sd2};
      5'd27:   row = {-8'sd3, 8'sd57, 8'sd12, -8'sd2};
      5'd28:   row = {-8'sd2, 8'sd58, 8'sd10, -8'sd2};
      5'd29:   row = {-8'sd2, 8'sd60, 8'sd7,  -8'sd1};
      5'd30:   row = {-8'sd2, 8'sd62, 8'sd4,  8'sd0};
      default: row = {-8'sd1, 8'sd63, 8'sd2,  8'sd0};
    endcase
    return row;
  endfunction

  // ---------------------------------------------------------------------------
  // Tap select
  // ---------------------------------------------------------------------------

  // four taps from the offset, past the segment end reading zero
  logic [9:0] level [0:5][0:31];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      level[5][i] = (i < 24) ? segment[10*i +: 10] : 10'd0;
    end
    for (int l = 4; l >= 0; l--) begin
      for (int i = 0; i < 32; i++) begin
        if (offset[l]) begin
          level[l][i] = (i + (1 << l) < 32) ? level[l+1][i + (1 << l)] : 10'd0;
        end else begin
          level[l][i] = level[l+1][i];
        end
      end
    end
  end

  // Planar is taken as h * T + (y + 1) * (B - T) and w * L + (x + 1) * (R - L),
  // so the two outer taps keep small coefficients.
  logic signed [10:0] taps  [0:3];
  logic signed [7:0]  coefs [0:3];
  logic [31:0]        row;

  assign row = filter_row(phase);

  always_comb begin
    if (dc) begin
      taps[0]  = 11'sd0;
      taps[1]  = $signed({1'b0, dc_value});
      taps[2]  = 11'sd0;
      taps[3]  = 11'sd0;
      coefs[0] = 8'sd0;
      coefs[1] = 8'sd64;
      coefs[2] = 8'sd0;
      coefs[3] = 8'sd0;
    end else if (planar) begin
      taps[0]  = $signed({1'b0, level[0][0]});
      taps[1]  = $signed({1'b0, far_below}) - $signed({1'b0, level[0][0]});
      taps[2]  = $signed({1'b0, far_right}) - $signed({1'b0, left});
      taps[3]  = $signed({1'b0, left});
      coefs[0] = 8'sd1;
      coefs[1] = $signed({1'b0, 7'(y) + 7'd1});
      coefs[2] = $signed({1'b0, 7'(x) + 7'd1});
      coefs[3] = 8'sd1;
    end else begin
      taps[0]  = $signed({1'b0, level[0][0]});
      taps[1]  = $signed({1'b0, (phase == 5'd0) ? level[0][0] : level[0][1]});
      taps[2]  = $signed({1'b0, level[0][2]});
      taps[3]  = $signed({1'b0, level[0][3]});
      for (int j = 0; j < 4; j++) begin
        coefs[j] = row[8*j +: 8];
      end
    end
  end

  logic signed [10:0] tap_q  [0:3];
  logic signed [3:0]  outer_coef_q [0:1];
  logic [6:0]         inner_coef_q [0:1];
  logic               planar_tap_q;
  logic [2:0]         log_width_tap_q;
  logic [2:0]         log_height_tap_q;

  always_ff @(posedge tap_clk) begin
    for (int j = 0; j < 4; j++) begin
      tap_q[j] <= taps[j];
    end
    outer_coef_q[0] <= coefs[0][3:0];
    outer_coef_q[1] <= coefs[3][3:0];
    inner_coef_q[0] <= coefs[1][6:0];
    inner_coef_q[1] <= coefs[2][6:0];
    planar_tap_q     <= planar;
    log_width_tap_q  <= log_width;
    log_height_tap_q <= log_height;
  end

  // ---------------------------------------------------------------------------
  // Products
  // ---------------------------------------------------------------------------

  logic signed [14:0] outer_q [0:1];
  logic signed [18:0] inner_q [0:1];
  logic               planar_prod_q;
  logic [2:0]         log_width_prod_q;
  logic [2:0]         log_height_prod_q;

  always_ff @(posedge prod_clk) begin
    outer_q[0]        <= tap_q[0] * outer_coef_q[0];
    outer_q[1]        <= tap_q[3] * outer_coef_q[1];
    inner_q[0]        <= tap_q[1] * $signed({1'b0, inner_coef_q[0]});
    inner_q[1]        <= tap_q[2] * $signed({1'b0, inner_coef_q[1]});
    planar_prod_q     <= planar_tap_q;
    log_width_prod_q  <= log_width_tap_q;
    log_height_prod_q <= log_height_tap_q;
  end

  // ---------------------------------------------------------------------------
  // Sum, round and clip
  // ---------------------------------------------------------------------------

  logic signed [20:0] angular_sum;
  logic signed [14:0] angular_round;
  logic [17:0]        planar_vertical;
  logic [17:0]        planar_horizontal;
  logic [24:0]        planar_sum;
  logic [24:0]        planar_round;
  logic [9:0]         result;

  assign angular_sum       = 21'(outer_q[0]) + 21'(inner_q[0]) + 21'(inner_q[1]) + 21'(outer_q[1]);
  assign angular_round     = 15'((angular_sum + 21'sd32) >>> 6);
  assign planar_vertical   = 18'((21'(outer_q[0]) <<< log_height_prod_q) + 21'(inner_q[0]));
  assign planar_horizontal = 18'((21'(outer_q[1]) <<< log_width_prod_q) + 21'(inner_q[1]));
  assign planar_sum        = (25'(planar_vertical) << log_width_prod_q) + (25'(planar_horizontal) << log_height_prod_q) + (25'd1 << (4'(log_width_prod_q) + 4'(log_height_prod_q)));
  assign planar_round      = planar_sum >> (4'(log_width_prod_q) + 4'(log_height_prod_q) + 4'd1);

  always_comb begin
    if (planar_prod_q) begin
      result = planar_round[9:0];
    end else if (angular_round < 15'sd0) begin
      result = 10'd0;
    end else if (angular_round > 15'sd1023) begin
      result = 10'd1023;
    end else begin
      result = angular_round[9:0];
    end
  end

  logic [9:0] pred_q;

  always_ff @(posedge pred_clk) begin
    pred_q <= result;
  end

  assign pred = pred_q;

endmodule
