// ============================================================================
// gpm_blend_lane.sv : one sample of the weighted blend
// ============================================================================

module gpm_blend_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        in_enable,
  input  logic        part_enable,
  input  logic        res_enable,
  input  logic        fresh,
  input  logic        intra_part,
  input  logic [15:0] inter,
  input  logic [9:0]  intra,
  input  logic [3:0]  weight,
  output logic [9:0]  result
);

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  logic in_clk;
  logic hold_clk;
  logic part_clk;
  logic res_clk;

  gpm_clock_gate u_gate_in (
    .clk         (clk),
    .enable      (in_enable),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (in_clk)
  );

  gpm_clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (fresh),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  gpm_clock_gate u_gate_part (
    .clk         (clk),
    .enable      (part_enable),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (part_clk)
  );

  gpm_clock_gate u_gate_res (
    .clk         (clk),
    .enable      (res_enable),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (res_clk)
  );

  // ---------------------------------------------------------------------------
  // Input stage
  // ---------------------------------------------------------------------------

  logic [25:0] in_q;

  always_ff @(posedge in_clk) begin
    in_q <= {intra, inter};
  end

  // The weight arrives the cycle after the samples and is used at once. It
  // is kept here in case the output stalls in that cycle.
  logic [3:0] hold_q;
  logic [3:0] weight_now;

  always_ff @(posedge hold_clk) begin
    hold_q <= weight;
  end

  assign weight_now = fresh ? weight : hold_q;

  // ---------------------------------------------------------------------------
  // Adder
  // ---------------------------------------------------------------------------

  // Parallel-prefix sum. A plain sum here becomes a ripple chain, which is
  // too slow for the clock.
  function automatic logic [19:0] add20(logic [19:0] a, logic [19:0] b, logic carry_in);
    logic [19:0] carry;
    logic [19:0] propagate;
    carry     = a & b;
    propagate = a ^ b;
    carry[0]  = carry[0] | (propagate[0] & carry_in);
    for (int span = 1; span < 20; span = span * 2) begin
      for (int i = 19; i >= span; i--) begin
        carry[i]     = carry[i] | (propagate[i] & carry[i - span]);
        propagate[i] = propagate[i] & propagate[i - span];
      end
    end
    return a ^ b ^ {carry[18:0], carry_in};
  endfunction

  // ---------------------------------------------------------------------------
  // Sample terms
  // ---------------------------------------------------------------------------

  // With Pe = stored + 8192, Pi = centred + 512 and a = 8 - w_intra the
  // blend sum is a * (stored - 16 * centred) + 128 * centred + 64 + 65536,
  // and the last term becomes the +512 of the result. Only the first term
  // waits on the weight.
  logic signed [19:0] stored;
  logic signed [19:0] centred;
  logic signed [19:0] difference;
  logic        [19:0] base;

  assign stored     = 20'($signed(in_q[15:0]));
  assign centred    = 20'($signed({~in_q[25], in_q[24:16]}));
  assign difference = add20(stored, ~(centred <<< 4), 1'b1);
  assign base       = {centred[12:0], 7'd64};

  // ---------------------------------------------------------------------------
  // Weight recoding
  // ---------------------------------------------------------------------------

  // The inter factor 0 to 8 is split into {0, 4, 8} plus {0, +-1, +-2}, so
  // its product takes two partial terms.
  logic [3:0] inter_factor;
  logic       four;
  logic       eight;
  logic       one;
  logic       two;
  logic       negative;

  assign inter_factor = intra_part ? weight_now : 4'd8 - weight_now;
  assign four         = (inter_factor == 4'd3) | (inter_factor == 4'd4) | (inter_factor == 4'd5);
  assign eight        = (inter_factor == 4'd6) | (inter_factor == 4'd7) | (inter_factor == 4'd8);
  assign one          = inter_factor[0];
  assign two          = (inter_factor == 4'd2) | (inter_factor == 4'd6);
  assign negative     = (inter_factor == 4'd3) | (inter_factor == 4'd6) | (inter_factor == 4'd7);

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------

  // A negative fine term is inverted, and its +1 rides in the free low bit
  // of the carry vector.
  logic [19:0] coarse;
  logic [19:0] fine;
  logic [19:0] sum;
  logic [19:0] carry;
  logic [39:0] part_q;

  assign coarse = eight ? 20'(difference <<< 3) : four ? 20'(difference <<< 2) : 20'd0;
  assign fine   = (one ? 20'(difference) : two ? 20'(difference <<< 1) : 20'd0) ^ {20{negative}};
  assign sum    = coarse ^ fine ^ base;
  assign carry  = {(coarse[18:0] & fine[18:0]) | (coarse[18:0] & base[18:0]) | (fine[18:0] & base[18:0]), negative};

  always_ff @(posedge part_clk) begin
    part_q <= {carry, sum};
  end

  // ---------------------------------------------------------------------------
  // Sum, shift and clip
  // ---------------------------------------------------------------------------

  // verilator lint_off UNUSEDSIGNAL
  logic [19:0] total;
  // verilator lint_on UNUSEDSIGNAL
  logic [12:0] shifted;
  logic [9:0]  clipped;
  logic [9:0]  res_q;

  assign total   = add20(part_q[19:0], part_q[39:20], 1'b0);
  assign shifted = total[19:7];

  // clip to -512..511, then the inverted sign bit adds the 512
  always_comb begin
    if (shifted[12:9] == 4'b0000 || shifted[12:9] == 4'b1111) begin
      clipped = shifted[9:0];
    end else if (shifted[12]) begin
      clipped = 10'h200;
    end else begin
      clipped = 10'h1ff;
    end
  end

  always_ff @(posedge res_clk) begin
    res_q <= {~clipped[9], clipped[8:0]};
  end

  assign result = res_q;

endmodule
