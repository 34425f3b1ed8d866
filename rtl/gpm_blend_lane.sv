// ============================================================================
// gpm_blend_lane.sv : one sample of the weighted blend
// ============================================================================

module gpm_blend_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        in_enable,
  input  logic        intra_enable,
  input  logic        diff_enable,
  input  logic        part_enable,
  input  logic        res_enable,
  input  logic [15:0] inter,
  input  logic [9:0]  intra,
  input  logic [4:0]  terms,
  output logic [9:0]  result
);

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  logic in_clk;
  logic intra_clk;
  logic diff_clk;
  logic part_clk;
  logic res_clk;

  gpm_clock_gate u_gate_in (
    .clk         (clk),
    .enable      (in_enable),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (in_clk)
  );

  gpm_clock_gate u_gate_intra (
    .clk         (clk),
    .enable      (intra_enable),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (intra_clk)
  );

  gpm_clock_gate u_gate_diff (
    .clk         (clk),
    .enable      (diff_enable),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (diff_clk)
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
  // Adders
  // ---------------------------------------------------------------------------

  // Parallel-prefix sums
  function automatic logic [12:0] add13(logic [12:0] a, logic [12:0] b, logic carry_in);
    logic [12:0] carry;
    logic [12:0] propagate;
    carry     = a & b;
    propagate = a ^ b;
    carry[0]  = carry[0] | (propagate[0] & carry_in);
    for (int span = 1; span < 13; span = span * 2) begin
      for (int i = 12; i >= span; i--) begin
        carry[i]     = carry[i] | (propagate[i] & carry[i - span]);
        propagate[i] = propagate[i] & propagate[i - span];
      end
    end
    return a ^ b ^ {carry[11:0], carry_in};
  endfunction

  function automatic logic carry7(logic [6:0] a, logic [6:0] b);
    logic [6:0] carry;
    logic [6:0] propagate;
    carry     = a & b;
    propagate = a ^ b;
    for (int span = 1; span < 7; span = span * 2) begin
      for (int i = 6; i >= span; i--) begin
        carry[i]     = carry[i] | (propagate[i] & carry[i - span]);
        propagate[i] = propagate[i] & propagate[i - span];
      end
    end
    return carry[6];
  endfunction

  // ---------------------------------------------------------------------------
  // Input stage
  // ---------------------------------------------------------------------------

  // The factor terms and the inter sample can arrive ahead of the intra
  // sample, which then has a register of its own.
  logic [20:0] in_q;
  logic [9:0]  intra_q;

  always_ff @(posedge in_clk) begin
    in_q <= {terms, inter};
  end

  always_ff @(posedge intra_clk) begin
    intra_q <= intra;
  end

  // ---------------------------------------------------------------------------
  // Sample terms
  // ---------------------------------------------------------------------------

  // With Pe = stored + 8192, Pi = centred + 512 and a = 8 - w_intra the
  // blend sum is a * (stored - 16 * centred) + 128 * centred + 64 + 65536,
  // and the last term becomes the +512 of the result. The difference takes
  // 17 bits, and its low four bits are those of the stored sample. Its top
  // four bits are kept for both carries out of the nine below them, and the
  // next stage picks one, off the path of its own low carry.
  logic [12:0] stored_high;
  logic [12:0] centred_wide;
  // verilator lint_off UNUSEDSIGNAL
  logic [12:0] low_part;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0]  difference_plain;
  logic [3:0]  difference_carry;

  assign stored_high      = 13'($signed(in_q[15:4]));
  assign centred_wide     = 13'($signed({~intra_q[9], intra_q[8:0]}));
  assign low_part         = add13({4'd0, stored_high[8:0]}, {4'd0, ~centred_wide[8:0]}, 1'b1);
  assign difference_plain = stored_high[12:9] + ~centred_wide[12:9];
  assign difference_carry = stored_high[12:9] + ~centred_wide[12:9] + 4'd1;

  // The factor terms are stored twice, one copy for each half of the
  // partial products, to halve their load.
  logic [41:0] diff_q;

  always_ff @(posedge diff_clk) begin
    diff_q <= {in_q[20:16], in_q[20:16], ~intra_q[9], intra_q[8:0], difference_carry, difference_plain, low_part[9:0], in_q[3:0]};
  end

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------

  logic [1:0]  four_q;
  logic [1:0]  eight_q;
  logic [1:0]  one_q;
  logic [1:0]  two_q;
  logic [1:0]  negative_q;
  logic [19:0] difference;
  logic [19:0] base;

  assign {four_q[1], eight_q[1], one_q[1], two_q[1], negative_q[1]} = diff_q[41:37];
  assign {four_q[0], eight_q[0], one_q[0], two_q[0], negative_q[0]} = diff_q[36:32];
  assign difference = 20'($signed({diff_q[13] ? diff_q[21:18] : diff_q[17:14], diff_q[12:0]}));
  assign base       = {13'($signed(diff_q[31:22])), 7'd64};

  // A negative fine term is inverted, and its +1 rides in the free low bit
  // of the carry vector. The low seven bits of the sum are added here, and
  // only their carry goes on.
  logic [19:0] coarse;
  logic [19:0] fine;
  logic [19:0] sum;
  logic [19:0] carry;
  logic        low_out;
  logic [26:0] part_q;

  logic [19:0] coarse_shift;
  logic [19:0] fine_shift;

  assign coarse_shift = eight_q[0] ? 20'(difference <<< 3) : four_q[0] ? 20'(difference <<< 2) : 20'd0;
  assign fine_shift   = (one_q[0] ? difference : two_q[0] ? 20'(difference <<< 1) : 20'd0) ^ {20{negative_q[0]}};

  always_comb begin
    coarse = coarse_shift;
    fine   = fine_shift;
    if (eight_q[1]) begin
      coarse[19:10] = difference[16:7];
    end else if (four_q[1]) begin
      coarse[19:10] = difference[17:8];
    end else begin
      coarse[19:10] = 10'd0;
    end
    if (one_q[1]) begin
      fine[19:10] = difference[19:10] ^ {10{negative_q[1]}};
    end else if (two_q[1]) begin
      fine[19:10] = difference[18:9] ^ {10{negative_q[1]}};
    end else begin
      fine[19:10] = {10{negative_q[1]}};
    end
  end

  assign sum   = coarse ^ fine ^ base;
  assign carry = {(coarse[18:0] & fine[18:0]) | (coarse[18:0] & base[18:0]) | (fine[18:0] & base[18:0]), negative_q[0]};

  assign low_out = carry7(sum[6:0], carry[6:0]);

  always_ff @(posedge part_clk) begin
    part_q <= {carry[19:7], sum[19:7], low_out};
  end

  // ---------------------------------------------------------------------------
  // Sum, shift and clip
  // ---------------------------------------------------------------------------

  // Bits 19:7 of the sum, of which 16:7 are the result before the clip.
  // Bits 15:11 and 19:16 are formed for both carries into them, so the
  // range check waits only on the carry into bit 16. Synthesis turns a long
  // carry into a ripple chain, which these short blocks keep apart.
  logic [12:0] sum_high;
  logic [12:0] carry_high;
  logic [4:0]  first;
  logic [5:0]  second_plain;
  logic [5:0]  second_carry;
  logic [5:0]  second;
  logic [3:0]  top_plain;
  logic [3:0]  top_carry;
  logic [9:0]  shifted;
  logic        in_range;
  logic        below;
  logic [9:0]  clipped;
  logic [11:0] res_q;

  assign sum_high     = part_q[13:1];
  assign carry_high   = part_q[26:14];
  assign first        = {1'b0, sum_high[3:0]} + {1'b0, carry_high[3:0]} + 5'(part_q[0]);
  assign second_plain = {1'b0, sum_high[8:4]} + {1'b0, carry_high[8:4]};
  assign second_carry = {1'b0, sum_high[8:4]} + {1'b0, carry_high[8:4]} + 6'd1;
  assign second       = first[4] ? second_carry : second_plain;
  assign shifted      = {sum_high[9] ^ carry_high[9] ^ second[5], second[4:0], first[3:0]};
  assign top_plain    = sum_high[12:9] + carry_high[12:9];
  assign top_carry    = sum_high[12:9] + carry_high[12:9] + 4'd1;
  assign in_range     = second[5] ? (top_carry == 4'b0000 || top_carry == 4'b1111) : (top_plain == 4'b0000 || top_plain == 4'b1111);
  assign below        = second[5] ? top_carry[3] : top_plain[3];

  // The clip select follows the result register, because the wire from the
  // lanes to the output buffer leaves time for it and this stage does not.
  always_ff @(posedge res_clk) begin
    res_q <= {in_range, below, shifted};
  end

  // clip to -512..511, then the inverted sign bit adds the 512
  always_comb begin
    if (res_q[11]) begin
      clipped = res_q[9:0];
    end else if (res_q[10]) begin
      clipped = 10'h200;
    end else begin
      clipped = 10'h1ff;
    end
  end

  assign result = {~clipped[9], clipped[8:0]};

endmodule
