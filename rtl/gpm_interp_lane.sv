// ============================================================================
// gpm_interp_lane.sv : one column of the separable inter filter
// ============================================================================

module gpm_interp_lane #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        hprod_enable,
  input  logic        hist_enable,
  input  logic        vprod_enable,
  input  logic        pred_enable,
  input  logic        chroma,
  input  logic [79:0] samples,
  input  logic [39:0] hcoef,
  input  logic [39:0] vcoef,
  output logic [15:0] pred
);

  // Each row is issued once per pass, so the history interleaves the passes
  // and the vertical taps are PASSES entries apart.
  localparam int PASSES = (LANES == 8) ? 1 : 2;
  localparam int DEPTH  = 8 * PASSES;

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  logic hprod_clk;
  logic hist_clk;
  logic vprod_clk;
  logic pred_clk;

  gpm_clock_gate u_gate_hprod (
    .clk         (clk),
    .enable      (hprod_enable),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (hprod_clk)
  );

  gpm_clock_gate u_gate_hist (
    .clk         (clk),
    .enable      (hist_enable),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (hist_clk)
  );

  gpm_clock_gate u_gate_vprod (
    .clk         (clk),
    .enable      (vprod_enable),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (vprod_clk)
  );

  gpm_clock_gate u_gate_pred (
    .clk         (clk),
    .enable      (pred_enable),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (pred_clk)
  );

  // ---------------------------------------------------------------------------
  // Horizontal taps
  // ---------------------------------------------------------------------------

  // Chroma taps sit in positions 2 to 5, where the luma signs match, and
  // read the samples two places to the left.
  logic [9:0] tap [8];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      tap[j] = samples[10*j +: 10];
    end
    if (chroma) begin
      for (int j = 2; j < 6; j++) begin
        tap[j] = samples[10*(j-2) +: 10];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Coefficients
  // ---------------------------------------------------------------------------

  // Magnitudes, with the sign fixed by the position. The two large taps come
  // as four radix-4 digits each, {negative, two, one} per digit.
  logic        ha0;
  logic [2:0]  ha1;
  logic [3:0]  ha2;
  logic [11:0] ha3;
  logic [11:0] ha4;
  logic [3:0]  ha5;
  logic [2:0]  ha6;
  logic        ha7;

  assign ha0 = hcoef[0];
  assign ha1 = hcoef[3:1];
  assign ha2 = hcoef[7:4];
  assign ha3 = hcoef[19:8];
  assign ha4 = hcoef[31:20];
  assign ha5 = hcoef[35:32];
  assign ha6 = hcoef[38:36];
  assign ha7 = hcoef[39];

  logic        va0;
  logic [2:0]  va1;
  logic [3:0]  va2;
  logic [11:0] va3;
  logic [11:0] va4;
  logic [3:0]  va5;
  logic [2:0]  va6;
  logic        va7;

  assign va0 = vcoef[0];
  assign va1 = vcoef[3:1];
  assign va2 = vcoef[7:4];
  assign va3 = vcoef[19:8];
  assign va4 = vcoef[31:20];
  assign va5 = vcoef[35:32];
  assign va6 = vcoef[38:36];
  assign va7 = vcoef[39];

  // ---------------------------------------------------------------------------
  // Radix-4 products
  // ---------------------------------------------------------------------------

  // A negative digit inverts its row, and the missing one is added back in
  // the correction word at the row's lowest bit.
  function automatic logic signed [17:0] sample_product(input logic [11:0] digits, input logic [9:0] value);
    logic signed [17:0] sum;
    logic        [11:0] row;
    logic        [17:0] correction;
    sum        = '0;
    correction = '0;
    for (int i = 0; i < 4; i++) begin
      row = (digits[3*i] ? {2'b00, value} : 12'd0) | (digits[3*i+1] ? {1'b0, value, 1'b0} : 12'd0);
      row = row ^ {12{digits[3*i+2]}};
      sum = sum + ($signed({{6{digits[3*i+2]}}, row}) <<< (2 * i));
      correction[2*i] = digits[3*i+2];
    end
    sample_product = sum + $signed(correction);
  endfunction

  function automatic logic signed [21:0] history_product(input logic [11:0] digits, input logic signed [15:0] value);
    logic signed [21:0] sum;
    logic signed [16:0] row;
    logic        [21:0] correction;
    sum        = '0;
    correction = '0;
    for (int i = 0; i < 4; i++) begin
      row = (digits[3*i] ? 17'(value) : 17'sd0) | (digits[3*i+1] ? (17'(value) <<< 1) : 17'sd0);
      row = row ^ {17{digits[3*i+2]}};
      sum = sum + (22'(row) <<< (2 * i));
      correction[2*i] = digits[3*i+2];
    end
    history_product = sum + $signed(correction);
  endfunction

  // ---------------------------------------------------------------------------
  // Horizontal products
  // ---------------------------------------------------------------------------

  logic [9:0]  hp0;
  logic [11:0] hp1;
  logic [13:0] hp2;
  logic [17:0] hp3;
  logic [17:0] hp4;
  logic [13:0] hp5;
  logic [11:0] hp6;
  logic [9:0]  hp7;

  assign hp0 = ha0 ? tap[0] : 10'd0;
  assign hp1 = ha1 * tap[1];
  assign hp2 = ha2 * tap[2];
  assign hp3 = sample_product(ha3, tap[3]);
  assign hp4 = sample_product(ha4, tap[4]);
  assign hp5 = ha5 * tap[5];
  assign hp6 = ha6 * tap[6];
  assign hp7 = ha7 ? tap[7] : 10'd0;

  // the large products are below 2**17 and never negative
  logic signed [13:0] hpair0;
  logic signed [13:0] hpair3;
  logic        [89:0] hprod_q;

  assign hpair0 = 14'(hp1) - 14'(hp0);
  assign hpair3 = 14'(hp6) - 14'(hp7);

  always_ff @(posedge hprod_clk) begin
    hprod_q <= {hpair3, hp5, hp4[16:0], hp3[16:0], hp2, hpair0};
  end

  // ---------------------------------------------------------------------------
  // Intermediate history
  // ---------------------------------------------------------------------------

  logic signed [17:0] hsum;
  logic        [15:0] hist_q [DEPTH];

  assign hsum = $signed(hprod_q[13:0]) + $signed({1'b0, hprod_q[44:28]}) + $signed({1'b0, hprod_q[61:45]}) + $signed(hprod_q[89:76])
              - $signed({1'b0, hprod_q[27:14]}) - $signed({1'b0, hprod_q[75:62]});

  always_ff @(posedge hist_clk) begin
    hist_q[0] <= hsum[17:2];
    for (int d = 1; d < DEPTH; d++) begin
      hist_q[d] <= hist_q[d-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Vertical products
  // ---------------------------------------------------------------------------

  logic signed [15:0] vtap [8];

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      vtap[n] = $signed(hist_q[PASSES*(7-n)]);
    end
  end

  logic signed [15:0] vp0;
  logic signed [17:0] vp1;
  logic signed [18:0] vp2;
  logic signed [21:0] vp3;
  logic signed [21:0] vp4;
  logic signed [18:0] vp5;
  logic signed [17:0] vp6;
  logic signed [15:0] vp7;

  assign vp0 = va0 ? vtap[0] : 16'sd0;
  assign vp1 = $signed({1'b0, va1}) * vtap[1];
  assign vp2 = $signed({1'b0, va2}) * vtap[2];
  assign vp3 = history_product(va3, vtap[3]);
  assign vp4 = history_product(va4, vtap[4]);
  assign vp5 = $signed({1'b0, va5}) * vtap[5];
  assign vp6 = $signed({1'b0, va6}) * vtap[6];
  assign vp7 = va7 ? vtap[7] : 16'sd0;

  logic signed [17:0]  vpair0;
  logic signed [17:0]  vpair3;
  logic        [117:0] vprod_q;

  assign vpair0 = vp1 - vp0;
  assign vpair3 = vp6 - vp7;

  always_ff @(posedge vprod_clk) begin
    vprod_q <= {vpair3, vp5, vp4, vp3, vp2, vpair0};
  end

  // ---------------------------------------------------------------------------
  // Final sum
  // ---------------------------------------------------------------------------

  // The offset of 8192 is folded in before the shift, since 8192 * 64 is a
  // whole multiple of the divisor.
  logic signed [21:0] vsum;
  logic        [15:0] pred_q;

  assign vsum = $signed(vprod_q[17:0]) + $signed(vprod_q[58:37]) + $signed(vprod_q[80:59]) + $signed(vprod_q[117:100])
              - $signed(vprod_q[36:18]) - $signed(vprod_q[99:81]) - 22'sd524288;

  always_ff @(posedge pred_clk) begin
    pred_q <= vsum[21:6];
  end

  assign pred = pred_q;

endmodule
