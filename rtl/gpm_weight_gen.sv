// ============================================================================
// gpm_weight_gen.sv : luma weight masks and their read port
// ============================================================================

module gpm_weight_gen
  import gpm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  // unit from control
  input  logic        start,
  // verilator lint_off UNUSEDSIGNAL
  input  unit_t       unit,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        slot,
  output logic        done,

  // read port for the blend
  input  logic        rd_valid,
  input  logic        rd_slot,
  input  logic [7:0]  rd_addr,
  output logic        rd_data_valid,
  output logic [63:0] rd_data
);

  // ---------------------------------------------------------------------------
  // Standard tables
  // ---------------------------------------------------------------------------

  // partition table, ITU-T H.266 Table 36
  localparam logic [4:0] ANGLE [64] = '{
    5'd0,  5'd0,  5'd2,  5'd2,  5'd2,  5'd2,  5'd3,  5'd3,
    5'd3,  5'd3,  5'd4,  5'd4,  5'd4,  5'd4,  5'd5,  5'd5,
    5'd5,  5'd5,  5'd8,  5'd8,  5'd11, 5'd11, 5'd11, 5'd11,
    5'd12, 5'd12, 5'd12, 5'd12, 5'd13, 5'd13, 5'd13, 5'd13,
    5'd14, 5'd14, 5'd14, 5'd14, 5'd16, 5'd16, 5'd18, 5'd18,
    5'd18, 5'd19, 5'd19, 5'd19, 5'd20, 5'd20, 5'd20, 5'd21,
    5'd21, 5'd21, 5'd24, 5'd24, 5'd27, 5'd27, 5'd27, 5'd28,
    5'd28, 5'd28, 5'd29, 5'd29, 5'd29, 5'd30, 5'd30, 5'd30
  };

  localparam logic [1:0] DISTANCE [64] = '{
    2'd1, 2'd3, 2'd0, 2'd1, 2'd2, 2'd3, 2'd0, 2'd1,
    2'd2, 2'd3, 2'd0, 2'd1, 2'd2, 2'd3, 2'd0, 2'd1,
    2'd2, 2'd3, 2'd1, 2'd3, 2'd0, 2'd1, 2'd2, 2'd3,
    2'd0, 2'd1, 2'd2, 2'd3, 2'd0, 2'd1, 2'd2, 2'd3,
    2'd0, 2'd1, 2'd2, 2'd3, 2'd1, 2'd3, 2'd1, 2'd2,
    2'd3, 2'd1, 2'd2, 2'd3, 2'd1, 2'd2, 2'd3, 2'd1,
    2'd2, 2'd3, 2'd1, 2'd3, 2'd1, 2'd2, 2'd3, 2'd1,
    2'd2, 2'd3, 2'd1, 2'd2, 2'd3, 2'd1, 2'd2, 2'd3
  };

  // disLut, section 8.5.7.2
  localparam logic signed [4:0] DISPLACEMENT [32] = '{
     5'sd8,  5'sd8,  5'sd8,  5'sd8,  5'sd4,  5'sd4,  5'sd2,  5'sd1,
     5'sd0, -5'sd1, -5'sd2, -5'sd4, -5'sd4, -5'sd8, -5'sd8, -5'sd8,
    -5'sd8, -5'sd8, -5'sd8, -5'sd8, -5'sd4, -5'sd4, -5'sd2, -5'sd1,
     5'sd0,  5'sd1,  5'sd2,  5'sd4,  5'sd4,  5'sd8,  5'sd8,  5'sd8
  };

  // ---------------------------------------------------------------------------
  // Adders
  // ---------------------------------------------------------------------------

  // Parallel-prefix sum. A plain sum here becomes a ripple chain, which is
  // too slow for the clock.
  function automatic logic [15:0] add16(logic [15:0] a, logic [15:0] b);
    logic [15:0] carry;
    logic [15:0] propagate;
    carry     = a & b;
    propagate = a ^ b;
    for (int span = 1; span < 16; span = span * 2) begin
      for (int i = 15; i >= span; i--) begin
        carry[i]     = carry[i] | (propagate[i] & carry[i - span]);
        propagate[i] = propagate[i] & propagate[i - span];
      end
    end
    return a ^ b ^ {carry[14:0], 1'b0};
  endfunction

  function automatic logic [8:0] add8(logic [7:0] a, logic [7:0] b, logic carry_in);
    logic [7:0] carry;
    logic [7:0] propagate;
    carry     = a & b;
    propagate = a ^ b;
    carry[0]  = carry[0] | (propagate[0] & carry_in);
    for (int span = 1; span < 8; span = span * 2) begin
      for (int i = 7; i >= span; i--) begin
        carry[i]     = carry[i] | (propagate[i] & carry[i - span]);
        propagate[i] = propagate[i] & propagate[i - span];
      end
    end
    return {carry[7], a ^ b ^ {carry[6:0], carry_in}};
  endfunction

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  logic unit_clk;
  logic setup_clk;
  logic term_clk;
  logic base_clk;
  logic low_clk;
  logic bank_clk [2];
  logic read_clk;
  logic setup_busy_q;
  logic gen_q;
  logic term_valid_q;
  logic base_valid_q;
  logic low_valid_q;
  logic read_fetch_q;
  logic slot_q;

  gpm_clock_gate u_gate_unit (
    .clk         (clk),
    .enable      (start),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  gpm_clock_gate u_gate_setup (
    .clk         (clk),
    .enable      (setup_busy_q),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (setup_clk)
  );

  gpm_clock_gate u_gate_term (
    .clk         (clk),
    .enable      (gen_q),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (term_clk)
  );

  gpm_clock_gate u_gate_base (
    .clk         (clk),
    .enable      (term_valid_q),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (base_clk)
  );

  gpm_clock_gate u_gate_low (
    .clk         (clk),
    .enable      (base_valid_q),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (low_clk)
  );

  gpm_clock_gate u_gate_bank0 (
    .clk         (clk),
    .enable      (low_valid_q & ~slot_q),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (bank_clk[0])
  );

  gpm_clock_gate u_gate_bank1 (
    .clk         (clk),
    .enable      (low_valid_q & slot_q),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (bank_clk[1])
  );

  gpm_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_fetch_q),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  // ---------------------------------------------------------------------------
  // Unit registers
  // ---------------------------------------------------------------------------

  logic [5:0] partition_q;
  logic [1:0] width_code_q;
  logic [1:0] height_code_q;
  logic [2:0] blend_code_q;

  always_ff @(posedge unit_clk) begin
    partition_q   <= unit.partition;
    width_code_q  <= unit.width_code;
    height_code_q <= unit.height_code;
    blend_code_q  <= unit.blend_code;
    slot_q        <= slot;
  end

  // ---------------------------------------------------------------------------
  // Setup sequence
  // ---------------------------------------------------------------------------

  // Seven setup stages follow the unit registers, then the word counter
  // runs. Every setup register loads in each of the seven cycles, so each
  // stage has settled when the next one takes it.
  logic [6:0] setup_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      setup_q      <= 7'd0;
      setup_busy_q <= 1'b0;
    end else begin
      setup_q      <= {setup_q[5:0], start};
      setup_busy_q <= start | (|setup_q[5:0]);
    end
  end

  // ---------------------------------------------------------------------------
  // Setup stage 1: partition table
  // ---------------------------------------------------------------------------

  // The unit fields are copied here, so that the later stages find them
  // close by.
  logic [4:0] angle_q;
  logic [1:0] distance_q;
  logic [1:0] setup_width_q;
  logic [1:0] setup_height_q;
  logic [2:0] setup_blend_q;
  logic       round_extra_q;
  logic       narrow_q;
  logic [5:0] last_row_q;
  logic [1:0] last_column_q;

  always_ff @(posedge setup_clk) begin
    angle_q        <= ANGLE[partition_q];
    distance_q     <= DISTANCE[partition_q];
    setup_width_q  <= width_code_q;
    setup_height_q <= height_code_q;
    setup_blend_q  <= blend_code_q;
    round_extra_q  <= (blend_code_q != 3'd0);
    narrow_q       <= (width_code_q == 2'd0);
    last_row_q     <= (6'd8 << height_code_q) - ((width_code_q == 2'd0) ? 6'd3 : 6'd1);
    last_column_q  <= (width_code_q == 2'd0) ? 2'd0 : (2'd1 << (width_code_q - 2'd1)) - 2'd1;
  end

  // ---------------------------------------------------------------------------
  // Setup stage 2: displacements and offset factors
  // ---------------------------------------------------------------------------

  // The slope along an axis is +-2^k or zero after the flip. The offsets are
  // kept as 2|ox| and 2|oy|, with ox = -(fx << width_code).
  logic [4:0]        angle_across;
  logic              shift_h;
  logic [2:0]        shifted_offset;

  assign angle_across   = angle_q + 5'd8;
  assign shift_h        = ~((angle_q[3:0] == 4'd8) | ((angle_q[3:0] != 4'd0) & (setup_height_q >= setup_width_q)));
  assign shifted_offset = angle_q[4] ? 3'd4 + {1'b0, distance_q} : 3'd4 - {1'b0, distance_q};

  logic signed [4:0] dis_x_q;
  logic signed [4:0] dis_y_q;
  logic              flip_q;
  logic [2:0]        fx_q;
  logic [2:0]        fy_q;

  always_ff @(posedge setup_clk) begin
    dis_x_q <= DISPLACEMENT[angle_q];
    dis_y_q <= DISPLACEMENT[angle_across];
    flip_q  <= ~((angle_q >= 5'd13) & (angle_q <= 5'd27));
    fx_q    <= shift_h ? shifted_offset : 3'd4;
    fy_q    <= shift_h ? 3'd4 : shifted_offset;
  end

  // ---------------------------------------------------------------------------
  // Setup stage 3: slopes
  // ---------------------------------------------------------------------------

  function automatic logic [2:0] magnitude_log(logic signed [4:0] value);
    case (value)
      5'sd1, -5'sd1: return 3'd0;
      5'sd2, -5'sd2: return 3'd1;
      5'sd4, -5'sd4: return 3'd2;
      default:       return 3'd3;
    endcase
  endfunction

  logic [2:0] log_x;
  logic [2:0] log_y;

  assign log_x = magnitude_log(dis_x_q);
  assign log_y = magnitude_log(dis_y_q);

  logic       zero_x_q;
  logic       neg_x_q;
  logic [2:0] gain_x_q;
  logic       zero_y_q;
  logic       neg_y_q;
  logic [2:0] gain_y_q;
  logic [6:0] twice_ox_q;
  logic [6:0] twice_oy_q;

  always_ff @(posedge setup_clk) begin
    zero_x_q   <= (dis_x_q == 5'sd0);
    neg_x_q    <= flip_q ? dis_x_q[4] : (dis_x_q > 5'sd0);
    gain_x_q   <= log_x + 3'd4 - setup_blend_q;
    zero_y_q   <= (dis_y_q == 5'sd0);
    neg_y_q    <= flip_q ? dis_y_q[4] : (dis_y_q > 5'sd0);
    gain_y_q   <= log_y + 3'd4 - setup_blend_q;
    twice_ox_q <= 7'(fx_q) << (3'(setup_width_q) + 3'd1);
    twice_oy_q <= 7'(fy_q) << (3'(setup_height_q) + 3'd1);
  end

  // ---------------------------------------------------------------------------
  // Setup stage 4: axis terms at the first sample
  // ---------------------------------------------------------------------------

  // A falling axis is walked from its far end: the counters and lane indices
  // are inverted and the constant moves to index 63 (rows), 3 (words) or
  // 7 (lanes), so every lane adds a positive offset. Group b is the same
  // word at x + 8, or at y + 2 in units 8 wide.
  logic signed [8:0] twice_ox;
  logic signed [8:0] twice_oy;
  logic signed [8:0] term_xa;
  logic signed [8:0] term_xb;
  logic signed [8:0] term_ya;
  logic signed [8:0] term_yb;

  assign twice_ox = $signed({2'b00, twice_ox_q});
  assign twice_oy = $signed({2'b00, twice_oy_q});
  assign term_xa  = neg_x_q ? twice_ox - 9'sd111 : 9'sd1 - twice_ox;
  assign term_ya  = neg_y_q ? twice_oy - 9'sd127 : 9'sd1 - twice_oy;

  always_comb begin
    if (narrow_q) begin
      term_xb = term_xa;
      term_yb = neg_y_q ? twice_oy - 9'sd131 : 9'sd5 - twice_oy;
    end else begin
      term_xb = neg_x_q ? twice_ox - 9'sd127 : 9'sd17 - twice_ox;
      term_yb = term_ya;
    end
  end

  logic signed [8:0] term_xa_q;
  logic signed [8:0] term_xb_q;
  logic signed [8:0] term_ya_q;
  logic signed [8:0] term_yb_q;

  always_ff @(posedge setup_clk) begin
    term_xa_q <= term_xa;
    term_xb_q <= term_xb;
    term_ya_q <= term_ya;
    term_yb_q <= term_yb;
  end

  // ---------------------------------------------------------------------------
  // Setup stage 5: axis terms scaled
  // ---------------------------------------------------------------------------

  // Values are 16 times the weight index before rounding, in 16-bit two's
  // complement. Only the final lane sums must fit, so wrap-around is intended.
  logic [15:0] shift_xa_q;
  logic [15:0] shift_xb_q;
  logic [15:0] shift_ya_q;
  logic [15:0] shift_yb_q;

  // lane j of a word adds j slope steps, a fixed offset for the unit
  logic [10:0] offset_q [8];

  for (genvar j = 0; j < 8; j++) begin : g_offset
    logic [2:0] walk;

    assign walk = 3'(j) ^ {3{neg_x_q}};

    always_ff @(posedge setup_clk) begin
      offset_q[j] <= zero_x_q ? 11'd0 : 11'(walk) << (4'(gain_x_q) + 4'd1);
    end
  end

  always_ff @(posedge setup_clk) begin
    shift_xa_q <= zero_x_q ? 16'd0 : 16'(term_xa_q) << gain_x_q;
    shift_xb_q <= zero_x_q ? 16'd0 : 16'(term_xb_q) << gain_x_q;
    shift_ya_q <= zero_y_q ? 16'd0 : 16'(term_ya_q) << gain_y_q;
    shift_yb_q <= zero_y_q ? 16'd0 : 16'(term_yb_q) << gain_y_q;
  end

  // ---------------------------------------------------------------------------
  // Setup stages 6 and 7: group constants
  // ---------------------------------------------------------------------------

  logic [15:0] axes_a_q;
  logic [15:0] axes_b_q;
  logic [15:0] round_term;
  logic [15:0] constant_a_q;
  logic [15:0] constant_b_q;

  always_ff @(posedge setup_clk) begin
    axes_a_q <= add16(shift_xa_q, shift_ya_q);
    axes_b_q <= add16(shift_xb_q, shift_yb_q);
  end

  assign round_term = round_extra_q ? 16'd72 : 16'd64;

  always_ff @(posedge setup_clk) begin
    constant_a_q <= add16(axes_a_q, round_term);
    constant_b_q <= add16(axes_b_q, round_term);
  end

  // ---------------------------------------------------------------------------
  // Word counter
  // ---------------------------------------------------------------------------

  // Units 8 wide pack rows y and y + 2 into one word, so the counter visits
  // rows 0, 1, 4, 5, 8 and so on.
  logic [5:0] row_q;
  logic [1:0] column_q;
  logic       last_word;
  logic [7:0] word_address;

  assign last_word    = (row_q == last_row_q) & (column_q == last_column_q);
  assign word_address = narrow_q ? {1'b0, row_q[5:2], row_q[0], 2'b00} : {row_q, column_q};

  always_ff @(posedge clk) begin
    if (rst) begin
      gen_q <= 1'b0;
    end else if (setup_q[6]) begin
      gen_q <= 1'b1;
    end else if (last_word) begin
      gen_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_q    <= 6'd0;
      column_q <= 2'd0;
    end else if (setup_q[6]) begin
      row_q    <= 6'd0;
      column_q <= 2'd0;
    end else if (gen_q) begin
      if (narrow_q) begin
        row_q <= row_q[0] ? row_q + 6'd3 : row_q + 6'd1;
      end else if (column_q == last_column_q) begin
        row_q    <= row_q + 6'd1;
        column_q <= 2'd0;
      end else begin
        column_q <= column_q + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Word terms
  // ---------------------------------------------------------------------------

  logic [1:0]  column_walk;
  logic [5:0]  row_walk;
  logic [15:0] column_term_q;
  logic [15:0] row_term_q;
  logic [7:0]  term_address_q;
  logic        term_last_q;

  assign column_walk = column_q ^ {2{neg_x_q}};
  assign row_walk    = row_q ^ {6{neg_y_q}};

  always_ff @(posedge term_clk) begin
    column_term_q  <= zero_x_q ? 16'd0 : 16'(column_walk) << (4'(gain_x_q) + 4'd5);
    row_term_q     <= zero_y_q ? 16'd0 : 16'(row_walk) << (4'(gain_y_q) + 4'd1);
    term_address_q <= word_address;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      term_valid_q <= 1'b0;
      term_last_q  <= 1'b0;
    end else begin
      term_valid_q <= gen_q;
      term_last_q  <= gen_q & last_word;
    end
  end

  // ---------------------------------------------------------------------------
  // Word bases
  // ---------------------------------------------------------------------------

  // The column term and the lane offsets share no bit, so the column term
  // joins the offsets in the lane sums instead of the word bases.
  logic [15:0]      base_a_q;
  logic [15:0]      base_b_q;
  logic [1:0][15:0] base_column_q;
  logic [7:0]       base_address_q;
  logic             base_last_q;

  // Each base is added as two bytes, the high byte for both carries of the
  // low byte.
  function automatic logic [15:0] add16_split(logic [15:0] a, logic [15:0] b);
    logic [8:0] low;
    // verilator lint_off UNUSEDSIGNAL
    logic [8:0] high_plain;
    logic [8:0] high_carry;
    // verilator lint_on UNUSEDSIGNAL
    low        = add8(a[7:0], b[7:0], 1'b0);
    high_plain = add8(a[15:8], b[15:8], 1'b0);
    high_carry = add8(a[15:8], b[15:8], 1'b1);
    return {low[8] ? high_carry[7:0] : high_plain[7:0], low[7:0]};
  endfunction

  always_ff @(posedge base_clk) begin
    base_a_q       <= add16_split(constant_a_q, row_term_q);
    base_b_q       <= add16_split(constant_b_q, row_term_q);
    base_column_q  <= {2{column_term_q}};
    base_address_q <= term_address_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      base_valid_q <= 1'b0;
      base_last_q  <= 1'b0;
    end else begin
      base_valid_q <= term_valid_q;
      base_last_q  <= term_last_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Weight lanes
  // ---------------------------------------------------------------------------

  // The lane sums are split at bit 8. Both bytes are added in one stage,
  // which keeps bits 7:4 of the low byte, its carry, and for the high byte
  // its sign and whether bits 14:8 are all zeros or all ones. The carry
  // then picks the sign and range of the high byte in the next stage.
  logic [7:0] low_address_q;
  logic       low_last_q;

  always_ff @(posedge low_clk) begin
    low_address_q <= base_address_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      low_valid_q <= 1'b0;
      low_last_q  <= 1'b0;
    end else begin
      low_valid_q <= base_valid_q;
      low_last_q  <= base_last_q;
    end
  end

  // weights 0-7 from base a, 8-15 from base b
  logic [63:0] weights;

  for (genvar j = 0; j < 16; j++) begin : g_weight
    logic [15:0] base;
    logic [15:0] lane_term;
    // verilator lint_off UNUSEDSIGNAL
    logic [8:0]  low;
    logic [8:0]  high;
    // verilator lint_on UNUSEDSIGNAL
    logic [6:0]  high_bits;
    logic        high_zero;
    logic        high_ones;
    logic [7:0]  low_q;
    logic        carry;
    logic [3:0]  fraction;
    logic        negative;
    logic        over;

    assign base      = (j < 8) ? base_a_q : base_b_q;
    assign lane_term = base_column_q[(j % 8) / 4] | 16'(offset_q[j % 8]);
    assign low       = add8(base[7:0], lane_term[7:0], 1'b0);
    assign high      = add8(base[15:8], lane_term[15:8], 1'b0);

    // The range of bits 14:8 is tested without their carries. A sum bit is
    // zero when its half sum equals the carry in, which for an all-zero sum
    // is the OR of the bits below and for an all-ones sum their AND.
    assign high_bits = base[14:8] ^ lane_term[14:8];
    assign high_zero = (high_bits == {base[13:8] | lane_term[13:8], 1'b0});
    assign high_ones = ((high_bits ^ {base[13:8] & lane_term[13:8], 1'b0}) == 7'h7f);

    always_ff @(posedge low_clk) begin
      low_q <= {low[8], low[7:4], high[7], high_zero, high_ones};
    end

    // A carry into the high byte flips its sign only when bits 14:8 are all
    // ones, and clears them then.
    assign carry    = low_q[7];
    assign fraction = low_q[6:3];
    assign negative = carry ? low_q[2] ^ low_q[0] : low_q[2];
    assign over     = (carry ? ~low_q[0] : ~low_q[1]) | (fraction > 4'd8);

    assign weights[4*j +: 4] = negative ? 4'd0 : over ? 4'd8 : fraction;
  end

  logic word_valid_q;
  logic word_last_q;
  logic done_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid_q <= 1'b0;
      word_last_q  <= 1'b0;
      done_q       <= 1'b0;
    end else begin
      word_valid_q <= low_valid_q;
      word_last_q  <= low_last_q;
      done_q       <= word_valid_q & word_last_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Mask macros
  // ---------------------------------------------------------------------------

  // Every macro input comes straight from a register of its own bank, so
  // that the register can sit at the macro pins. The blend reads a slot only
  // after its mask is complete, so a read never meets a write on one macro.
  logic [63:0] bank_data [2];

  for (genvar k = 0; k < 2; k++) begin : g_bank
    logic        write;
    logic        read;
    logic        ce_q;
    logic        we_q;
    logic [7:0]  address_q;
    logic [63:0] data_q;

    assign write = low_valid_q & (slot_q == 1'(k));
    assign read  = rd_valid & (rd_slot == 1'(k));

    always_ff @(posedge clk) begin
      if (rst) begin
        ce_q <= 1'b0;
        we_q <= 1'b0;
      end else begin
        ce_q <= write | read;
        we_q <= write;
      end
    end

    always_ff @(posedge clk) begin
      if (write || read) begin
        address_q <= write ? low_address_q : rd_addr;
      end
    end

    always_ff @(posedge bank_clk[k]) begin
      data_q <= weights;
    end
  end

  gpm_sram_256x64 u_bank0 (
    .clk     (clk),
    .ce      (g_bank[0].ce_q),
    .we      (g_bank[0].we_q),
    .addr    (g_bank[0].address_q),
    .wr_data (g_bank[0].data_q),
    .rd_data (bank_data[0])
  );

  gpm_sram_256x64 u_bank1 (
    .clk     (clk),
    .ce      (g_bank[1].ce_q),
    .we      (g_bank[1].we_q),
    .addr    (g_bank[1].address_q),
    .wr_data (g_bank[1].data_q),
    .rd_data (bank_data[1])
  );

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  // A read is registered at the bank, reaches the macro the next cycle, and
  // its data is registered the cycle after.
  logic        read_valid_q;
  logic        read_data_valid_q;
  logic [1:0]  read_slot_q;
  logic [63:0] read_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q      <= 1'b0;
      read_fetch_q      <= 1'b0;
      read_data_valid_q <= 1'b0;
    end else begin
      read_valid_q      <= rd_valid;
      read_fetch_q      <= read_valid_q;
      read_data_valid_q <= read_fetch_q;
    end
  end

  always_ff @(posedge clk) begin
    read_slot_q <= {read_slot_q[0], rd_slot};
  end

  always_ff @(posedge read_clk) begin
    read_data_q <= read_slot_q[1] ? bank_data[1] : bank_data[0];
  end

  assign done          = done_q;
  assign rd_data_valid = read_data_valid_q;
  assign rd_data       = read_data_q;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(low_valid_q && rd_valid && rd_slot == slot_q))
        else $error("mask read met a mask write on one macro");
      assert (!(start && (setup_busy_q || gen_q || term_valid_q || base_valid_q || low_valid_q || word_valid_q)))
        else $error("weight generation started while a mask is in progress");
    end
  end

endmodule
