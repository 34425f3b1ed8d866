// ============================================================================
// gpm_interp.sv : interpolation strip sequencer and lane array
// ============================================================================

module gpm_interp #(
  parameter int LANES = 8
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_enable,

  input  logic              start,
  input  gpm_pkg::unit_t    unit,
  input  logic              slot,
  input  logic signed [4:0] dx,
  input  logic signed [4:0] dy,
  output logic              done,
  output logic [9:0]        words_written,

  output logic              rd_valid,
  output logic              rd_window,
  output logic [1:0]        rd_comp,
  output logic [6:0]        rd_row,
  output logic [6:0]        rd_col,
  input  logic              rd_data_valid,
  input  logic [239:0]      rd_data,

  output logic              wr_valid,
  output logic              wr_slot,
  output logic [9:0]        wr_word,
  output logic [127:0]      wr_data
);

  localparam int PASSES = (LANES == 8) ? 1 : 2;
  localparam int FLUSH  = 2 * PASSES;
  localparam int READ   = 4;
  localparam int LANE   = READ + 1;
  localparam int OUTPUT = LANE + 10;
  localparam int DELAY  = OUTPUT + FLUSH;
  localparam int HELD   = (PASSES == 2) ? LANES : 4;

  // ---------------------------------------------------------------------------
  // Filter tables
  // ---------------------------------------------------------------------------

  // Taps are packed as magnitudes {a7, a6, a5, a4, a3, a2, a1, a0} of widths
  // 1, 3, 4, 7, 7, 4, 3, 1. Positions 0, 2, 5 and 7 are negative.
  function automatic logic [29:0] luma_half(input logic [3:0] phase);
    case (phase)
      4'd0:    luma_half = {1'd0, 3'd0, 4'd0,  7'd0,  7'd64, 4'd0,  3'd0, 1'd0};
      4'd1:    luma_half = {1'd0, 3'd1, 4'd2,  7'd4,  7'd63, 4'd3,  3'd1, 1'd0};
      4'd2:    luma_half = {1'd0, 3'd1, 4'd3,  7'd8,  7'd62, 4'd5,  3'd2, 1'd1};
      4'd3:    luma_half = {1'd0, 3'd1, 4'd4,  7'd13, 7'd60, 4'd8,  3'd3, 1'd1};
      4'd4:    luma_half = {1'd0, 3'd1, 4'd5,  7'd17, 7'd58, 4'd10, 3'd4, 1'd1};
      4'd5:    luma_half = {1'd1, 3'd3, 4'd8,  7'd26, 7'd52, 4'd11, 3'd4, 1'd1};
      4'd6:    luma_half = {1'd1, 3'd4, 4'd10, 7'd31, 7'd47, 4'd9,  3'd3, 1'd1};
      4'd7:    luma_half = {1'd1, 3'd4, 4'd10, 7'd34, 7'd45, 4'd11, 3'd4, 1'd1};
      default: luma_half = {1'd1, 3'd4, 4'd11, 7'd40, 7'd40, 4'd11, 3'd4, 1'd1};
    endcase
  endfunction

  function automatic logic [29:0] mirror(input logic [29:0] taps);
    mirror = {taps[0], taps[3:1], taps[7:4], taps[14:8], taps[21:15], taps[25:22], taps[28:26], taps[29]};
  endfunction

  function automatic logic [29:0] luma_taps(input logic [3:0] phase);
    if (phase > 4'd8) begin
      luma_taps = mirror(luma_half(4'(5'd16 - 5'(phase))));
    end else begin
      luma_taps = luma_half(phase);
    end
  endfunction

  // chroma taps in positions 2 to 5
  function automatic logic [29:0] chroma_half(input logic [4:0] phase);
    case (phase)
      5'd0:    chroma_half = {1'd0, 3'd0, 4'd0, 7'd0,  7'd64, 4'd0, 3'd0, 1'd0};
      5'd1:    chroma_half = {1'd0, 3'd0, 4'd0, 7'd2,  7'd63, 4'd1, 3'd0, 1'd0};
      5'd2:    chroma_half = {1'd0, 3'd0, 4'd0, 7'd4,  7'd62, 4'd2, 3'd0, 1'd0};
      5'd3:    chroma_half = {1'd0, 3'd0, 4'd1, 7'd7,  7'd60, 4'd2, 3'd0, 1'd0};
      5'd4:    chroma_half = {1'd0, 3'd0, 4'd2, 7'd10, 7'd58, 4'd2, 3'd0, 1'd0};
      5'd5:    chroma_half = {1'd0, 3'd0, 4'd2, 7'd12, 7'd57, 4'd3, 3'd0, 1'd0};
      5'd6:    chroma_half = {1'd0, 3'd0, 4'd2, 7'd14, 7'd56, 4'd4, 3'd0, 1'd0};
      5'd7:    chroma_half = {1'd0, 3'd0, 4'd2, 7'd15, 7'd55, 4'd4, 3'd0, 1'd0};
      5'd8:    chroma_half = {1'd0, 3'd0, 4'd2, 7'd16, 7'd54, 4'd4, 3'd0, 1'd0};
      5'd9:    chroma_half = {1'd0, 3'd0, 4'd2, 7'd18, 7'd53, 4'd5, 3'd0, 1'd0};
      5'd10:   chroma_half = {1'd0, 3'd0, 4'd2, 7'd20, 7'd52, 4'd6, 3'd0, 1'd0};
      5'd11:   chroma_half = {1'd0, 3'd0, 4'd3, 7'd24, 7'd49, 4'd6, 3'd0, 1'd0};
      5'd12:   chroma_half = {1'd0, 3'd0, 4'd4, 7'd28, 7'd46, 4'd6, 3'd0, 1'd0};
      5'd13:   chroma_half = {1'd0, 3'd0, 4'd4, 7'd29, 7'd44, 4'd5, 3'd0, 1'd0};
      5'd14:   chroma_half = {1'd0, 3'd0, 4'd4, 7'd30, 7'd42, 4'd4, 3'd0, 1'd0};
      5'd15:   chroma_half = {1'd0, 3'd0, 4'd4, 7'd33, 7'd39, 4'd4, 3'd0, 1'd0};
      default: chroma_half = {1'd0, 3'd0, 4'd4, 7'd36, 7'd36, 4'd4, 3'd0, 1'd0};
    endcase
  endfunction

  function automatic logic [29:0] chroma_taps(input logic [4:0] phase);
    if (phase > 5'd16) begin
      chroma_taps = mirror(chroma_half(5'(6'd32 - 6'(phase))));
    end else begin
      chroma_taps = chroma_half(phase);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Unit registers
  // ---------------------------------------------------------------------------

  logic signed [5:0] chroma_dx;
  logic signed [5:0] chroma_dy;

  assign chroma_dx = 6'(dx) + 6'(unit.parity_x);
  assign chroma_dy = 6'(dy) + 6'(unit.parity_y);

  logic [1:0] width_q;
  logic [1:0] height_q;
  logic       window_q;
  logic       slot_q;
  logic [3:0] luma_fx_q;
  logic [3:0] luma_fy_q;
  logic [4:0] chroma_fx_q;
  logic [4:0] chroma_fy_q;
  logic [6:0] luma_row_q;
  logic [6:0] luma_col_q;
  logic [6:0] chroma_row_q;
  logic [6:0] chroma_col_q;
  logic [9:0] last_word_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_q <= 1'b0;
      slot_q   <= 1'b0;
    end else if (start) begin
      window_q <= unit.window;
      slot_q   <= slot;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      width_q      <= unit.width_code;
      height_q     <= unit.height_code;
      luma_fx_q    <= unit.frac_x;
      luma_fy_q    <= unit.frac_y;
      chroma_fx_q  <= {chroma_dx[0], unit.frac_x};
      chroma_fy_q  <= {chroma_dy[0], unit.frac_y};
      luma_row_q   <= 7'(7'sd9 + 7'(dy));
      luma_col_q   <= 7'(7'sd9 + 7'(dx));
      chroma_row_q <= 7'(7'sd5 + 7'(chroma_dy >>> 1));
      chroma_col_q <= 7'(7'sd5 + 7'(chroma_dx >>> 1));
      last_word_q  <= 10'((12'd3 << (2 + unit.width_code + unit.height_code)) - 12'd1);
    end
  end

  // ---------------------------------------------------------------------------
  // Read sequencer
  // ---------------------------------------------------------------------------

  // One window row is read every cycle from the first read to the last
  // flush read, so the lanes run in lock step with no stalls.
  logic       issue_q;
  logic       armed_q;
  logic       flush_q;
  logic [1:0] comp_q;
  logic [2:0] strip_q;
  logic [6:0] line_q;
  logic       pass_q;
  logic [1:0] flush_count_q;
  logic [6:0] row_q;
  logic [6:0] col_q;
  logic [6:0] strip_col_q;

  logic       chroma_now;
  logic       four_wide;
  logic [6:0] last_line;
  logic [2:0] last_strip;
  logic       pass_end;
  logic       line_end;
  logic       strip_end;

  assign chroma_now = comp_q != 2'd0;
  assign four_wide  = chroma_now & (width_q == 2'd0);
  assign pass_end   = (PASSES == 1) | pass_q;
  assign line_end   = line_q == last_line;
  assign strip_end  = strip_q == last_strip;

  always_comb begin
    if (chroma_now) begin
      last_line  = 7'((8'd4 << height_q) + 8'd2);
      last_strip = (width_q == 2'd0) ? 3'd0 : 3'((4'd1 << (width_q - 2'd1)) - 4'd1);
    end else begin
      last_line  = 7'((8'd8 << height_q) + 8'd6);
      last_strip = 3'((4'd1 << width_q) - 4'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_q <= 1'b0;
      armed_q <= 1'b0;
    end else begin
      armed_q <= start;
      if (armed_q) begin
        issue_q <= 1'b1;
      end else if (flush_q && flush_count_q == 2'(FLUSH - 1)) begin
        issue_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_q       <= 1'b0;
      comp_q        <= 2'd0;
      strip_q       <= 3'd0;
      line_q        <= 7'd0;
      pass_q        <= 1'b0;
      flush_count_q <= 2'd0;
      row_q         <= 7'd0;
      col_q         <= 7'd0;
      strip_col_q   <= 7'd0;
    end else if (armed_q) begin
      flush_q       <= 1'b0;
      comp_q        <= 2'd0;
      strip_q       <= 3'd0;
      line_q        <= 7'd0;
      pass_q        <= 1'b0;
      flush_count_q <= 2'd0;
      row_q         <= luma_row_q;
      col_q         <= luma_col_q;
      strip_col_q   <= luma_col_q;
    end else if (issue_q) begin
      // Flush reads repeat the last row in pass order, so that the zero taps
      // of the delayed chroma results still see samples inside the row.
      if (flush_q) begin
        flush_count_q <= flush_count_q + 2'd1;
        if (PASSES == 2) begin
          pass_q <= ~pass_q;
          col_q  <= pass_q ? strip_col_q : col_q + 7'(LANES);
        end
      end else if (!pass_end) begin
        pass_q <= 1'b1;
        col_q  <= col_q + 7'(LANES);
      end else if (!line_end) begin
        pass_q <= 1'b0;
        line_q <= line_q + 7'd1;
        row_q  <= row_q + 7'd1;
        col_q  <= strip_col_q;
      end else if (!strip_end) begin
        pass_q      <= 1'b0;
        line_q      <= 7'd0;
        strip_q     <= strip_q + 3'd1;
        row_q       <= chroma_now ? chroma_row_q : luma_row_q;
        col_q       <= strip_col_q + 7'd8;
        strip_col_q <= strip_col_q + 7'd8;
      end else if (comp_q != 2'd2) begin
        pass_q      <= 1'b0;
        line_q      <= 7'd0;
        strip_q     <= 3'd0;
        comp_q      <= comp_q + 2'd1;
        row_q       <= chroma_row_q;
        col_q       <= chroma_col_q;
        strip_col_q <= chroma_col_q;
      end else begin
        flush_q <= 1'b1;
        pass_q  <= 1'b0;
        col_q   <= strip_col_q;
      end
    end
  end

  assign rd_valid  = issue_q;
  assign rd_window = window_q;
  assign rd_comp   = comp_q;
  assign rd_row    = row_q;
  assign rd_col    = col_q;

  // ---------------------------------------------------------------------------
  // Row tags
  // ---------------------------------------------------------------------------

  // A tag follows each read through the lanes. Its row completes a filter
  // window when it is the eighth luma or the fourth chroma row of its strip.
  typedef struct packed {
    logic valid;
    logic chroma;
    logic complete;
    logic four_wide;
    logic odd_row;
    logic pass;
  } tag_t;

  tag_t tag_issue;
  tag_t tag_q [1:DELAY-1];

  assign tag_issue.valid     = issue_q;
  assign tag_issue.chroma    = chroma_now;
  assign tag_issue.complete  = issue_q & ~flush_q & (chroma_now ? line_q >= 7'd3 : line_q >= 7'd7) & ~(four_wide & pass_q);
  assign tag_issue.four_wide = four_wide;
  assign tag_issue.odd_row   = ~line_q[0];
  assign tag_issue.pass      = pass_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int d = 1; d < DELAY; d++) begin
        tag_q[d] <= '0;
      end
    end else begin
      tag_q[1] <= tag_issue;
      for (int d = 2; d < DELAY; d++) begin
        tag_q[d] <= tag_q[d-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Coefficients
  // ---------------------------------------------------------------------------

  // radix-4 digits {negative, two, one} of a magnitude below 128
  function automatic logic [11:0] radix4(input logic [6:0] magnitude);
    logic [8:0] bits;
    logic [2:0] group;
    bits = {1'b0, magnitude, 1'b0};
    for (int i = 0; i < 4; i++) begin
      group = bits[2*i +: 3];
      radix4[3*i]   = group[1] ^ group[0];
      radix4[3*i+1] = (group == 3'b011) | (group == 3'b100);
      radix4[3*i+2] = group[2] & ~(group[1] & group[0]);
    end
  endfunction

  function automatic logic [39:0] lane_coefficients(input logic [29:0] taps);
    lane_coefficients = {taps[29:22], radix4(taps[21:15]), radix4(taps[14:8]), taps[7:0]};
  endfunction

  // The horizontal set follows the row into the first lane stage, the
  // vertical set into the sixth. Each lane has its own copy of both.
  logic [39:0]      hcoef;
  logic [39:0]      vcoef;
  logic [LANES-1:0] hchroma_q;

  assign hcoef = lane_coefficients(tag_q[LANE-1].chroma ? chroma_taps(chroma_fx_q) : luma_taps(luma_fx_q));
  assign vcoef = lane_coefficients(tag_q[LANE+4].chroma ? chroma_taps(chroma_fy_q) : luma_taps(luma_fy_q));

  always_ff @(posedge clk) begin
    if (tag_q[LANE-1].valid) begin
      hchroma_q <= {LANES{tag_q[LANE-1].chroma}};
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  // The window row is registered again next to the lanes, once for lanes
  // 0 to 3 and once for the others, because the refwin row register also
  // feeds the search engine on the other side of the logic.
  localparam int GROUPS = (LANES > 4) ? 2 : 1;

  logic [109:0] samples_q [GROUPS];
  logic         samples_clk;

  gpm_clock_gate u_gate_samples (
    .clk         (clk),
    .enable      (tag_q[READ].valid),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (samples_clk)
  );

  always_ff @(posedge samples_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      samples_q[g] <= rd_data[40*g +: 110];
    end
  end

  logic [15:0] lane_pred [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    // The vertical copy stays out of the lane, where the lane registers are
    // placed in pipeline order, so that it is placed beside the first
    // vertical stage and not with the horizontal inputs.
    logic [39:0] vcoef_q;

    always_ff @(posedge clk) begin
      if (tag_q[LANE+4].valid) begin
        vcoef_q <= vcoef;
      end
    end

    gpm_interp_lane #(
      .LANES (LANES)
    ) u_lane (
      .clk          (clk),
      .rst          (rst),
      .test_enable  (test_enable),
      .hcoef_load   (tag_q[LANE-1].valid),
      .hrow_enable  ({tag_q[LANE+3].valid, tag_q[LANE+2].valid, tag_q[LANE+1].valid, tag_q[LANE].valid}),
      .hist_enable  (tag_q[LANE+4].valid),
      .vrow_enable  ({tag_q[LANE+8].valid, tag_q[LANE+7].valid, tag_q[LANE+6].valid, tag_q[LANE+5].valid}),
      .pred_enable  (tag_q[LANE+9].valid),
      .chroma       (hchroma_q[lane]),
      .samples      (samples_q[lane / 4][10*(lane % 4) +: 80]),
      .hcoef        (hcoef),
      .vcoef        (vcoef_q),
      .pred         (lane_pred[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // Word assembly
  // ---------------------------------------------------------------------------

  // Chroma results leave the lanes FLUSH reads after the row that completed
  // them, because their vertical taps sit two rows into the history. The
  // decision is taken one cycle ahead, so the write strobes are registers.
  logic luma_ready;
  logic chroma_ready;
  tag_t ready_tag;
  logic emit_q;
  logic hold_q;
  logic four_wide_q;

  assign luma_ready   = tag_q[OUTPUT-1].complete & ~tag_q[OUTPUT-1].chroma;
  assign chroma_ready = tag_q[DELAY-1].complete & tag_q[DELAY-1].chroma;
  assign ready_tag    = chroma_ready ? tag_q[DELAY-1] : tag_q[OUTPUT-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      emit_q <= 1'b0;
      hold_q <= 1'b0;
    end else begin
      emit_q <= (luma_ready | chroma_ready) & (ready_tag.four_wide ? ready_tag.odd_row : (ready_tag.pass | (PASSES == 1)));
      hold_q <= (luma_ready | chroma_ready) & (ready_tag.four_wide ? ~ready_tag.odd_row : (~ready_tag.pass & (PASSES == 2)));
    end
  end

  always_ff @(posedge clk) begin
    if (luma_ready | chroma_ready) begin
      four_wide_q <= ready_tag.four_wide;
    end
  end

  logic [15:0] held_q [HELD];
  logic [15:0] word [8];

  always_ff @(posedge clk) begin
    if (hold_q) begin
      for (int c = 0; c < HELD; c++) begin
        held_q[c] <= lane_pred[c];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      if (four_wide_q) begin
        word[c] = (c < 4) ? held_q[c % 4] : lane_pred[c - 4];
      end else if (c < LANES) begin
        word[c] = (PASSES == 2) ? held_q[c % HELD] : lane_pred[c % LANES];
      end else begin
        word[c] = lane_pred[(c - LANES) % LANES];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer write
  // ---------------------------------------------------------------------------

  logic [9:0] word_q;
  logic       done_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_q <= 1'b0;
    end else begin
      done_q <= emit_q & (word_q == last_word_q);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      word_q <= 10'd0;
    end else if (emit_q) begin
      word_q <= word_q + 10'd1;
    end
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      wr_data[16*c +: 16] = word[c];
    end
  end

  assign wr_valid      = emit_q;
  assign wr_slot       = slot_q;
  assign wr_word       = word_q;
  assign words_written = word_q;
  assign done          = done_q;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(start && (armed_q || issue_q || tag_q[1].valid)))
        else $error("interpolation started while a unit is in flight");
      assert (rd_data_valid == tag_q[READ].valid)
        else $error("window read data out of step with the read sequencer");
    end
  end

endmodule
