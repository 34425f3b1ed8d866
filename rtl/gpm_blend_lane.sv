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
  logic part_clk;
  logic res_clk;

  gpm_clock_gate u_gate_in (
    .clk         (clk),
    .enable      (in_enable),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (in_clk)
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
  // Weight recoding
  // ---------------------------------------------------------------------------

  // Each factor 0 to 8 is split into {0, 4, 8} plus {0, +-1, +-2}, so a
  // product takes two partial terms.
  function automatic logic [4:0] recode(logic [3:0] factor);
    logic four;
    logic eight;
    logic one;
    logic two;
    logic negative;
    four     = (factor == 4'd3) | (factor == 4'd4) | (factor == 4'd5);
    eight    = (factor == 4'd6) | (factor == 4'd7) | (factor == 4'd8);
    one      = factor[0];
    two      = (factor == 4'd2) | (factor == 4'd6);
    negative = (factor == 4'd3) | (factor == 4'd6) | (factor == 4'd7);
    return {negative, two, one, eight, four};
  endfunction

  // inter factor 8 - w_intra, intra factor w_intra
  logic [3:0] complement;
  logic [3:0] inter_factor;
  logic [3:0] intra_factor;

  assign complement   = 4'd8 - weight;
  assign inter_factor = intra_part ? weight : complement;
  assign intra_factor = intra_part ? complement : weight;

  // ---------------------------------------------------------------------------
  // Input stage
  // ---------------------------------------------------------------------------

  logic [35:0] in_q;

  always_ff @(posedge in_clk) begin
    in_q <= {recode(intra_factor), recode(inter_factor), intra, inter};
  end

  logic signed [15:0] stored;
  logic signed [9:0]  centred;
  logic        [4:0]  inter_code;
  logic        [4:0]  intra_code;

  assign stored     = $signed(in_q[15:0]);
  assign centred    = $signed({~in_q[25], in_q[24:16]});
  assign inter_code = in_q[30:26];
  assign intra_code = in_q[35:31];

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------

  // With Pe = stored + 8192 and Pi = centred + 512 the blend sum is
  // (8 - w) * stored + 16 * w * centred + 64 + 65536, and the last term
  // becomes the +512 of the result.
  logic signed [19:0] inter_coarse;
  logic signed [19:0] inter_fine;
  logic signed [19:0] inter_sum;
  logic signed [13:0] intra_coarse;
  logic signed [13:0] intra_fine;
  logic signed [13:0] intra_sum;
  logic        [33:0] part_q;

  assign inter_coarse = inter_code[1] ? 20'(stored) <<< 3 : inter_code[0] ? 20'(stored) <<< 2 : 20'sd0;
  assign inter_fine   = inter_code[2] ? 20'(stored) : inter_code[3] ? 20'(stored) <<< 1 : 20'sd0;
  assign inter_sum    = inter_coarse + (inter_code[4] ? ~inter_fine : inter_fine) + 20'sd64 + 20'(inter_code[4]);

  assign intra_coarse = intra_code[1] ? 14'(centred) <<< 3 : intra_code[0] ? 14'(centred) <<< 2 : 14'sd0;
  assign intra_fine   = intra_code[2] ? 14'(centred) : intra_code[3] ? 14'(centred) <<< 1 : 14'sd0;
  assign intra_sum    = intra_coarse + (intra_code[4] ? ~intra_fine : intra_fine) + 14'(intra_code[4]);

  always_ff @(posedge part_clk) begin
    part_q <= {intra_sum, inter_sum};
  end

  // ---------------------------------------------------------------------------
  // Sum, shift and clip
  // ---------------------------------------------------------------------------

  // verilator lint_off UNUSEDSIGNAL
  logic signed [19:0] total;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [12:0] shifted;
  logic        [9:0]  clipped;
  logic        [9:0]  res_q;

  assign total   = $signed(part_q[19:0]) + (20'($signed(part_q[33:20])) <<< 4);
  assign shifted = total[19:7];

  // clip to -512..511, then the inverted sign bit adds the 512
  always_comb begin
    if (shifted > 13'sd511) begin
      clipped = 10'h1ff;
    end else if (shifted < -13'sd512) begin
      clipped = 10'h200;
    end else begin
      clipped = shifted[9:0];
    end
  end

  always_ff @(posedge res_clk) begin
    res_q <= {~clipped[9], clipped[8:0]};
  end

  assign result = res_q;

endmodule
