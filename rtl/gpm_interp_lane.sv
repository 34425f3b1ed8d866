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
  input  logic [3:0]  hrow_enable,
  input  logic        hist_enable,
  input  logic [3:0]  vrow_enable,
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

  // Products are summed modulo 2**WIDTH, which is exact because the
  // horizontal sum fits 18 bits and the vertical one 22.
  localparam int WIDTH  = 22;
  localparam int HWIDTH = 18;
  localparam int ROWS   = 21;

  // rows left after each carry-save stage
  localparam int HFIRST  = 14;
  localparam int HSECOND = 7;
  localparam int VFIRST  = 10;
  localparam int VSECOND = 4;

  // split of the final adds
  localparam int HLOW = 9;
  localparam int VLOW = 11;

  typedef logic [ROWS-1:0][WIDTH-1:0] rows_t;

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  logic [3:0] hrow_clk;
  logic [3:0] vrow_clk;
  logic       hist_clk;
  logic       pred_clk;

  for (genvar s = 0; s < 4; s++) begin : g_gate
    gpm_clock_gate u_gate_hrow (
      .clk         (clk),
      .enable      (hrow_enable[s]),
      .reset       (rst),
      .test_enable (test_enable),
      .gated_clk   (hrow_clk[s])
    );

    gpm_clock_gate u_gate_vrow (
      .clk         (clk),
      .enable      (vrow_enable[s]),
      .reset       (rst),
      .test_enable (test_enable),
      .gated_clk   (vrow_clk[s])
    );
  end

  gpm_clock_gate u_gate_hist (
    .clk         (clk),
    .enable      (hist_enable),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (hist_clk)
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

  // The horizontal set is loaded the cycle before its stage. The vertical
  // set arrives registered.
  logic [39:0] hcoef_q;

  always_ff @(posedge clk) begin
    if (hcoef_load) begin
      hcoef_q <= hcoef;
    end
  end

  // ---------------------------------------------------------------------------
  // Arithmetic
  // ---------------------------------------------------------------------------

  // A partial product is a multiple of bits width, signed unless free,
  // inverted when negative. Its sign bit is flipped and the weight of that
  // bit taken off in the constant row, so no row is sign extended.
  function automatic logic [WIDTH-1:0] part(input logic [WIDTH-1:0] multiple, input logic negative, input int bits,
                                           input int shift, input logic free);
    logic [WIDTH-1:0] field;
    field = (multiple ^ {WIDTH{negative}}) & ((WIDTH'(1) << bits) - WIDTH'(1));
    if (!free) begin
      field[bits-1] = ~field[bits-1];
    end
    part = field << shift;
  endfunction

  function automatic longint part_constant(input logic negative, input int bits, input int shift, input logic free);
    part_constant = 0;
    if (!free) begin
      part_constant = -(longint'(1) << (bits - 1 + shift));
    end
    if (negative) begin
      part_constant = part_constant + (longint'(1) << shift);
    end
  endfunction

  // Magnitudes {a7, a6, a5, a4, a3, a2, a1, a0} with the sign fixed by the
  // position. Taps 1 and 6 stay below 5 and taps 2 and 5 below 12, so their
  // two high bits never meet and share a row. The two large taps come as
  // four radix-4 digits {negative, two, one}, whose top digit is never
  // negative. A negative digit adds its one in the free low bits of the
  // next digit row, and the fixed negative taps add theirs in the constant.
  function automatic rows_t product_rows(input logic [39:0] coef, input logic [7:0][WIDTH-1:0] value,
                                         input int bits, input logic unsigned_values, input longint offset);
    logic [2:0]       digit;
    logic [WIDTH-1:0] multiple;
    logic             negative;
    logic             carry_in;
    longint           constant;
    int               r;
    product_rows = '0;
    constant     = offset;
    r            = 0;

    // single taps
    product_rows[r] = part(coef[0] ? value[0] : '0, 1'b1, bits, 0, 1'b0);
    constant        = constant + part_constant(1'b1, bits, 0, 1'b0);
    r++;
    product_rows[r] = part(coef[39] ? value[7] : '0, 1'b1, bits, 0, 1'b0);
    constant        = constant + part_constant(1'b1, bits, 0, 1'b0);
    r++;

    // small positive taps
    for (int t = 0; t < 2; t++) begin
      multiple        = coef[3+35*t] ? (value[1+5*t] << 2) : (coef[1+35*t] ? value[1+5*t] : '0);
      product_rows[r] = part(multiple, 1'b0, bits + 2, 0, unsigned_values);
      constant        = constant + part_constant(1'b0, bits + 2, 0, unsigned_values);
      r++;
      multiple        = coef[2+35*t] ? value[1+5*t] : '0;
      product_rows[r] = part(multiple, 1'b0, bits, 1, unsigned_values);
      constant        = constant + part_constant(1'b0, bits, 1, unsigned_values);
      r++;
    end

    // small negative taps
    for (int t = 0; t < 2; t++) begin
      for (int b = 0; b < 2; b++) begin
        multiple        = coef[4+28*t+b] ? value[2+3*t] : '0;
        product_rows[r] = part(multiple, 1'b1, bits, b, 1'b0);
        constant        = constant + part_constant(1'b1, bits, b, 1'b0);
        r++;
      end
      multiple        = coef[7+28*t] ? (value[2+3*t] << 1) : (coef[6+28*t] ? value[2+3*t] : '0);
      product_rows[r] = part(multiple, 1'b1, bits + 1, 2, 1'b0);
      constant        = constant + part_constant(1'b1, bits + 1, 2, 1'b0);
      r++;
    end

    // radix-4 taps
    for (int t = 0; t < 2; t++) begin
      carry_in = 1'b0;
      for (int i = 0; i < 4; i++) begin
        digit    = coef[8+12*t+3*i +: 3];
        negative = (i < 3) ? digit[2] : 1'b0;
        multiple = digit[1] ? (value[3+t] << 1) : (digit[0] ? value[3+t] : '0);
        product_rows[r] = part(multiple, negative, bits + 1, 2 * i, unsigned_values && (i == 3));
        constant        = constant + part_constant(1'b0, bits + 1, 2 * i, unsigned_values && (i == 3));
        if (i > 0) begin
          product_rows[r][2*i-2] = carry_in;
        end
        carry_in = negative;
        r++;
      end
    end

    product_rows[r] = WIDTH'(constant);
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

  rows_t             hfirst_rows;
  rows_t             hsecond_rows;
  rows_t             hthird_rows;
  logic [HWIDTH-1:0] hfirst_q [HFIRST];
  logic [HWIDTH-1:0] hsecond_q [HSECOND];
  logic [HWIDTH-1:0] hthird_q [2];

  // The products are formed inside the gated register's process, so that a
  // simulator evaluates them only at its edges; the logic is the same as
  // that of a separate assignment.
  always_ff @(posedge hrow_clk[0]) begin : hproducts
    rows_t hrows;
    hrows = compress(product_rows(hcoef_q, tap, 11, 1'b1, 0), ROWS, HFIRST);
    for (int k = 0; k < HFIRST; k++) begin
      hfirst_q[k] <= hrows[k][HWIDTH-1:0];
    end
  end

  always_comb begin
    hfirst_rows = '0;
    for (int k = 0; k < HFIRST; k++) begin
      hfirst_rows[k] = WIDTH'(hfirst_q[k]);
    end
    hsecond_rows = compress(hfirst_rows, HFIRST, HSECOND);
  end

  always_ff @(posedge hrow_clk[1]) begin
    for (int k = 0; k < HSECOND; k++) begin
      hsecond_q[k] <= hsecond_rows[k][HWIDTH-1:0];
    end
  end

  always_comb begin
    hthird_rows = '0;
    for (int k = 0; k < HSECOND; k++) begin
      hthird_rows[k] = WIDTH'(hsecond_q[k]);
    end
    hthird_rows = compress(hthird_rows, HSECOND, 2);
  end

  always_ff @(posedge hrow_clk[2]) begin
    for (int k = 0; k < 2; k++) begin
      hthird_q[k] <= hthird_rows[k][HWIDTH-1:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Intermediate history
  // ---------------------------------------------------------------------------

  // The sum takes two cycles, the low bits and their carry first. The
  // carry enters the high half through an extra low bit set to one.
  logic [WIDTH-1:0]     hlow;
  logic [HLOW:2]        hlow_q;
  logic [HWIDTH-1:HLOW] hhigh_q [2];
  logic [WIDTH-1:0]     hhigh;
  logic [15:0]          hist_q [DEPTH];

  assign hlow = prefix_sum(WIDTH'(hthird_q[0][HLOW-1:0]), WIDTH'(hthird_q[1][HLOW-1:0]));

  always_ff @(posedge hrow_clk[3]) begin
    hlow_q     <= hlow[HLOW:2];
    hhigh_q[0] <= hthird_q[0][HWIDTH-1:HLOW];
    hhigh_q[1] <= hthird_q[1][HWIDTH-1:HLOW];
  end

  assign hhigh = prefix_sum(WIDTH'({hhigh_q[0], 1'b1}), WIDTH'({hhigh_q[1], hlow_q[HLOW]}));

  always_ff @(posedge hist_clk) begin
    hist_q[0] <= {hhigh[HWIDTH-HLOW:1], hlow_q[HLOW-1:2]};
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
  rows_t            vfirst_rows;
  rows_t            vsecond_rows;
  rows_t            vthird_rows;
  logic [WIDTH-1:0] vfirst_q [VFIRST];
  logic [WIDTH-1:0] vsecond_q [VSECOND];
  logic [WIDTH-1:0] vthird_q [2];

  // formed inside the gated register's process, as the horizontal products
  always_ff @(posedge vrow_clk[0]) begin : vproducts
    rows_t vrows;
    vrows = compress(product_rows(vcoef, vtap, 16, 1'b0, -524288), ROWS, VFIRST);
    for (int k = 0; k < VFIRST; k++) begin
      vfirst_q[k] <= vrows[k];
    end
  end

  always_comb begin
    vfirst_rows = '0;
    for (int k = 0; k < VFIRST; k++) begin
      vfirst_rows[k] = vfirst_q[k];
    end
    vsecond_rows = compress(vfirst_rows, VFIRST, VSECOND);
  end

  always_ff @(posedge vrow_clk[1]) begin
    for (int k = 0; k < VSECOND; k++) begin
      vsecond_q[k] <= vsecond_rows[k];
    end
  end

  always_comb begin
    vthird_rows = '0;
    for (int k = 0; k < VSECOND; k++) begin
      vthird_rows[k] = vsecond_q[k];
    end
    vthird_rows = compress(vthird_rows, VSECOND, 2);
  end

  always_ff @(posedge vrow_clk[2]) begin
    for (int k = 0; k < 2; k++) begin
      vthird_q[k] <= vthird_rows[k];
    end
  end

  // ---------------------------------------------------------------------------
  // Final sum
  // ---------------------------------------------------------------------------

  // The high half is chosen by the low carry, from its carries for either
  // value of it, because a rippled add of that half misses the cycle.
  logic [WIDTH-1:0]    vlow;
  logic [WIDTH-1:0]    vhigh_sum [2];
  logic [VLOW:6]       vlow_q;
  logic [WIDTH-1:VLOW] vhalf_q;
  logic [WIDTH-1:VLOW] vcarry_q [2];
  logic [WIDTH-1:VLOW] vhigh;
  logic [15:0]         pred_q;

  assign vlow = prefix_sum(WIDTH'(vthird_q[0][VLOW-1:0]), WIDTH'(vthird_q[1][VLOW-1:0]));

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      vhigh_sum[c] = prefix_sum(WIDTH'({vthird_q[0][WIDTH-1:VLOW], 1'b1}), WIDTH'({vthird_q[1][WIDTH-1:VLOW], 1'(c)}));
    end
  end

  always_ff @(posedge vrow_clk[3]) begin
    vlow_q  <= vlow[VLOW:6];
    vhalf_q <= vthird_q[0][WIDTH-1:VLOW] ^ vthird_q[1][WIDTH-1:VLOW];
    for (int c = 0; c < 2; c++) begin
      vcarry_q[c] <= vhigh_sum[c][WIDTH-VLOW:1] ^ vthird_q[0][WIDTH-1:VLOW] ^ vthird_q[1][WIDTH-1:VLOW];
    end
  end

  assign vhigh = vhalf_q ^ vcarry_q[vlow_q[VLOW]];

  always_ff @(posedge pred_clk) begin
    pred_q <= {vhigh, vlow_q[VLOW-1:6]};
  end

  assign pred = pred_q;

endmodule
