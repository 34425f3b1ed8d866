// ============================================================================
// gpm_interp_lane.sv : one column of the separable inter filter
// ============================================================================

module gpm_interp_lane #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        hcoef_load,
  input  logic        vcoef_load,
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

  // Products are summed as 26 rows of WIDTH bits modulo 2**WIDTH, which is
  // exact because the horizontal sum fits 18 bits and the vertical one 22.
  localparam int WIDTH  = 22;
  localparam int ROWS   = 26;
  localparam int HPARTS = 6;
  localparam int VPARTS = 4;

  typedef logic [ROWS-1:0][WIDTH-1:0] rows_t;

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
  // Coefficients
  // ---------------------------------------------------------------------------

  // Every lane keeps its own copy, loaded the cycle before its stage.
  logic [39:0] hcoef_q;
  logic [39:0] vcoef_q;

  always_ff @(posedge clk) begin
    if (hcoef_load) begin
      hcoef_q <= hcoef;
    end
  end

  always_ff @(posedge clk) begin
    if (vcoef_load) begin
      vcoef_q <= vcoef;
    end
  end

  // ---------------------------------------------------------------------------
  // Arithmetic
  // ---------------------------------------------------------------------------

  // Magnitudes {a7, a6, a5, a4, a3, a2, a1, a0} with the sign fixed by the
  // position. The two large taps come as four radix-4 digits each,
  // {negative, two, one} per digit. A negative row is inverted, and its
  // missing one goes into the last row as a constant or a digit bit.
  function automatic rows_t product_rows(input logic [39:0] coef, input logic [7:0][WIDTH-1:0] value,
                                         input logic [WIDTH-1:0] offset);
    logic [WIDTH-1:0] magnitude;
    logic [2:0]       digit;
    product_rows = '0;

    // single and binary taps
    product_rows[0]  = ~(coef[0] ? value[0] : '0);
    product_rows[15] = ~(coef[39] ? value[7] : '0);
    for (int b = 0; b < 3; b++) begin
      product_rows[1+b]  = (coef[1+b] ? value[1] : '0) << b;
      product_rows[12+b] = (coef[36+b] ? value[6] : '0) << b;
    end
    for (int b = 0; b < 4; b++) begin
      product_rows[4+b] = ~((coef[4+b] ? value[2] : '0) << b);
      product_rows[8+b] = ~((coef[32+b] ? value[5] : '0) << b);
    end

    // radix-4 taps
    for (int t = 0; t < 2; t++) begin
      for (int i = 0; i < 4; i++) begin
        digit     = coef[8+12*t+3*i +: 3];
        magnitude = (digit[0] ? value[3+t] : '0) | (digit[1] ? (value[3+t] << 1) : '0);
        product_rows[16+4*t+i] = (magnitude ^ {WIDTH{digit[2]}}) << (2 * i);
      end
    end

    // ten negative rows and the offset, then the digit corrections
    product_rows[24] = offset + WIDTH'(10);
    for (int i = 0; i < 4; i++) begin
      product_rows[24][2*i] = coef[20+3*i+2];
      product_rows[25][2*i] = coef[8+3*i+2];
    end
  endfunction

  // carry-save levels until at most target rows are left
  function automatic rows_t compress(input rows_t rows, input int count, input int target);
    rows_t            next;
    logic [WIDTH-1:0] a;
    logic [WIDTH-1:0] b;
    logic [WIDTH-1:0] c;
    int               n;
    n = count;
    for (int level = 0; level < 8; level++) begin
      if (n > target) begin
        next = '0;
        for (int g = 0; g < ROWS / 3; g++) begin
          if (g < n / 3) begin
            a = rows[3*g];
            b = rows[3*g+1];
            c = rows[3*g+2];
            next[2*g]   = a ^ b ^ c;
            next[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
          end
        end
        for (int k = 0; k < 2; k++) begin
          if (k < n % 3) begin
            next[2*(n/3)+k] = rows[3*(n/3)+k];
          end
        end
        rows = next;
        n    = 2 * (n / 3) + n % 3;
      end
    end
    compress = rows;
  endfunction

  // parallel-prefix carry add
  function automatic logic [WIDTH-1:0] prefix_sum(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b);
    logic [WIDTH-1:0] generate_bit;
    logic [WIDTH-1:0] propagate_bit;
    int               j;
    generate_bit  = a & b;
    propagate_bit = a ^ b;
    for (int level = 0; (1 << level) < WIDTH; level++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (i[level]) begin
          j = (i & ~((2 << level) - 1)) | ((1 << level) - 1);
          generate_bit[i]  = generate_bit[i] | (propagate_bit[i] & generate_bit[j]);
          propagate_bit[i] = propagate_bit[i] & propagate_bit[j];
        end
      end
    end
    prefix_sum = (a ^ b) ^ {generate_bit[WIDTH-2:0], 1'b0};
  endfunction

  // ---------------------------------------------------------------------------
  // Horizontal products
  // ---------------------------------------------------------------------------

  // Chroma taps sit in positions 2 to 5, where the luma signs match, and
  // read the samples two places to the left.
  logic [7:0][WIDTH-1:0] tap;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      tap[j] = WIDTH'(samples[10*j +: 10]);
    end
    if (chroma) begin
      for (int j = 2; j < 6; j++) begin
        tap[j] = WIDTH'(samples[10*(j-2) +: 10]);
      end
    end
  end

  rows_t       hrows;
  logic [17:0] hpart_q [HPARTS];

  assign hrows = compress(product_rows(hcoef_q, tap, '0), ROWS, HPARTS);

  always_ff @(posedge hprod_clk) begin
    for (int k = 0; k < HPARTS; k++) begin
      hpart_q[k] <= hrows[k][17:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Intermediate history
  // ---------------------------------------------------------------------------

  rows_t            hsum_rows;
  logic [WIDTH-1:0] hsum;
  logic [15:0]      hist_q [DEPTH];

  always_comb begin
    hsum_rows = '0;
    for (int k = 0; k < HPARTS; k++) begin
      hsum_rows[k] = WIDTH'(hpart_q[k]);
    end
    hsum_rows = compress(hsum_rows, HPARTS, 2);
    hsum      = prefix_sum(hsum_rows[0], hsum_rows[1]);
  end

  always_ff @(posedge hist_clk) begin
    hist_q[0] <= hsum[17:2];
    for (int d = 1; d < DEPTH; d++) begin
      hist_q[d] <= hist_q[d-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Vertical products
  // ---------------------------------------------------------------------------

  logic [7:0][WIDTH-1:0] vtap;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      vtap[n] = WIDTH'($signed(hist_q[PASSES*(7-n)]));
    end
  end

  // The offset of 8192 is folded in before the shift, since 8192 * 64 is a
  // whole multiple of the divisor.
  rows_t            vrows;
  logic [WIDTH-1:0] vpart_q [VPARTS];

  assign vrows = compress(product_rows(vcoef_q, vtap, -WIDTH'(524288)), ROWS, VPARTS);

  always_ff @(posedge vprod_clk) begin
    for (int k = 0; k < VPARTS; k++) begin
      vpart_q[k] <= vrows[k];
    end
  end

  // ---------------------------------------------------------------------------
  // Final sum
  // ---------------------------------------------------------------------------

  rows_t            vsum_rows;
  logic [WIDTH-1:0] vsum;
  logic [15:0]      pred_q;

  always_comb begin
    vsum_rows = '0;
    for (int k = 0; k < VPARTS; k++) begin
      vsum_rows[k] = vpart_q[k];
    end
    vsum_rows = compress(vsum_rows, VPARTS, 2);
    vsum      = prefix_sum(vsum_rows[0], vsum_rows[1]);
  end

  always_ff @(posedge pred_clk) begin
    pred_q <= vsum[21:6];
  end

  assign pred = pred_q;

endmodule
