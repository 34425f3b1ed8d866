// ============================================================================
// gpm_neighbor.sv : return beat tagging and template neighbor lines
// ============================================================================

module gpm_neighbor
  import gpm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // unit from control
  input  logic        unit_load,
  // verilator lint_off UNUSEDSIGNAL
  input  unit_t       unit,
  // verilator lint_on UNUSEDSIGNAL
  output logic        load_ready,
  input  logic        intra_free,
  output logic        template_done,

  // return skid buffer
  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [79:0] beat_data,
  input  logic [1:0]  beat_occupancy,
  output logic        port_hold,
  output logic        port_hold_on_take,

  // intra reference beats
  output logic        ref_valid,
  output logic [1:0]  ref_comp,
  output logic [2:0]  ref_group,
  output logic [3:0]  ref_beat,
  output logic [79:0] ref_data,

  // template read port
  input  logic        tp_rd_valid,
  input  logic        tp_rd_part,
  input  logic [1:0]  tp_rd_line,
  input  logic [2:0]  tp_rd_beat,
  output logic        tp_rd_data_valid,
  output logic [79:0] tp_rd_data
);

  // ---------------------------------------------------------------------------
  // Group table
  // ---------------------------------------------------------------------------

  // groups 0-7 luma template lines, 8-10 luma corner, above-right and
  // below-left, 11-15 Cb and 16-20 Cr reference groups
  localparam int GROUPS = 21;
  localparam int KINDS  = 9;

  localparam logic [GROUPS-1:0] IS_TEMPLATE = 21'b0_0000_0000_0000_1111_1111;
  localparam logic [GROUPS-1:0] IS_REF      = 21'b1_1111_1111_1111_0001_0001;

  function automatic logic [1:0] group_comp(int i);
    if (i < 11) begin
      return 2'd0;
    end else if (i < 16) begin
      return 2'd1;
    end else begin
      return 2'd2;
    end
  endfunction

  function automatic logic [2:0] group_ref(int i);
    if (i == 0) begin
      return 3'd0;
    end else if (i < 8) begin
      return 3'd1;
    end else if (i < 11) begin
      return 3'(i - 6);
    end else if (i < 16) begin
      return 3'(i - 11);
    end else begin
      return 3'(i - 16);
    end
  endfunction

  // groups of one length share a count
  function automatic int group_kind(int i);
    case (i)
      0, 1, 2, 3: return 0;
      4, 5, 6, 7: return 1;
      8, 13, 18:  return 2;
      9:          return 3;
      10:         return 4;
      11, 16:     return 5;
      12, 17:     return 6;
      14, 19:     return 7;
      default:    return 8;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Load sequence
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_COUNT,
    PHASE_TOTAL,
    PHASE_RUN
  } phase_t;

  phase_t            phase_q;
  logic [3:0]        unit_beats_q [KINDS];
  logic [6:0]        luma_fixed_q;
  logic [4:0]        chroma_fixed_q;
  logic [3:0]        count_q [KINDS];
  logic [GROUPS-1:0] present_q;
  logic [6:0]        luma_beats_q;
  logic [4:0]        chroma_beats_q;
  logic [6:0]        beats_left_q;
  logic [3:0]        few_left_q;
  logic              template_done_q;

  // beats per group
  logic [3:0] line_beats;
  logic [3:0] column_beats;
  logic [3:0] chroma_line_beats;
  logic [3:0] chroma_column_beats;
  logic [3:0] right_beats;
  logic [3:0] below_beats;
  logic [3:0] chroma_right_beats;
  logic [3:0] chroma_below_beats;
  logic [3:0] corner_beats;

  assign line_beats          = unit.above_avail ? (4'd1 << unit.width_code) : 4'd0;
  assign column_beats        = unit.left_avail ? (4'd1 << unit.height_code) : 4'd0;
  assign chroma_line_beats   = unit.above_avail ? ((unit.width_code == 2'd0) ? 4'd1 : (4'd1 << (unit.width_code - 2'd1))) : 4'd0;
  assign chroma_column_beats = unit.left_avail ? ((unit.height_code == 2'd0) ? 4'd1 : (4'd1 << (unit.height_code - 2'd1))) : 4'd0;
  assign right_beats         = 4'((unit.above_right + 5'd1) >> 1);
  assign below_beats         = 4'((unit.below_left + 5'd1) >> 1);
  assign chroma_right_beats  = 4'((unit.above_right + 5'd3) >> 2);
  assign chroma_below_beats  = 4'((unit.below_left + 5'd3) >> 2);
  assign corner_beats        = {3'd0, unit.above_avail & unit.left_avail};

  // The counts are decoded as the unit loads, with the sums of the groups
  // whose counts are powers of two, which keeps the sums below short.
  always_ff @(posedge clk) begin
    if (unit_load) begin
      luma_fixed_q    <= {1'b0, line_beats, 2'b00} + {1'b0, column_beats, 2'b00} + {3'd0, corner_beats};
      chroma_fixed_q  <= {1'b0, chroma_line_beats} + {1'b0, chroma_column_beats} + {1'b0, corner_beats};
      unit_beats_q[0] <= line_beats;
      unit_beats_q[1] <= column_beats;
      unit_beats_q[2] <= corner_beats;
      unit_beats_q[3] <= right_beats;
      unit_beats_q[4] <= below_beats;
      unit_beats_q[5] <= chroma_line_beats;
      unit_beats_q[6] <= chroma_column_beats;
      unit_beats_q[7] <= chroma_right_beats;
      unit_beats_q[8] <= chroma_below_beats;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_q == PHASE_COUNT) begin
      for (int k = 0; k < KINDS; k++) begin
        count_q[k] <= unit_beats_q[k];
      end
      for (int i = 0; i < GROUPS; i++) begin
        present_q[i] <= (unit_beats_q[group_kind(i)] != 4'd0);
      end
      luma_beats_q   <= luma_fixed_q + {3'd0, unit_beats_q[3]} + {3'd0, unit_beats_q[4]};
      chroma_beats_q <= chroma_fixed_q + {1'b0, unit_beats_q[7]} + {1'b0, unit_beats_q[8]};
    end
  end

  // ---------------------------------------------------------------------------
  // Current group
  // ---------------------------------------------------------------------------

  logic [GROUPS-1:0] pending_q;
  logic              current_valid_q;
  logic              current_template_q;
  logic              current_ref_q;
  logic [1:0]        current_comp_q;
  logic [2:0]        current_ref_group_q;
  logic              current_part_q;
  logic [1:0]        current_line_q;
  logic [3:0]        current_count_q;
  logic [2:0]        current_beat_q;

  logic              pop;
  logic              group_end;
  logic              advance;
  logic [GROUPS-1:0] lowest;
  logic              next_template;
  logic              next_ref;
  logic [1:0]        next_comp;
  logic [2:0]        next_ref_group;
  logic              next_part;
  logic [1:0]        next_line;
  logic [3:0]        next_count;

  // lowest pending group as one-hot, then its attributes
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < GROUPS; i++) begin
      lowest[i] = pending_q[i] & ~seen;
      seen      = seen | pending_q[i];
    end
  end

  always_comb begin
    next_template  = |(lowest & IS_TEMPLATE);
    next_ref       = |(lowest & IS_REF);
    next_comp      = 2'd0;
    next_ref_group = 3'd0;
    next_part      = |lowest[7:4];
    next_line      = 2'd0;
    next_count     = 4'd0;
    for (int i = 0; i < GROUPS; i++) begin
      next_comp      = next_comp | ({2{lowest[i]}} & group_comp(i));
      next_ref_group = next_ref_group | ({3{lowest[i]}} & group_ref(i));
      next_count     = next_count | ({4{lowest[i]}} & count_q[group_kind(i)]);
    end
    for (int i = 0; i < 8; i++) begin
      next_line = next_line | ({2{lowest[i]}} & 2'(i));
    end
  end

  // template beats wait while the search reads the lines
  assign pop       = (phase_q == PHASE_RUN) & current_valid_q & beat_valid & ~(current_template_q & tp_rd_valid);
  assign group_end = pop & ({1'b0, current_beat_q} == current_count_q - 4'd1);
  assign advance   = (phase_q == PHASE_RUN) & (~current_valid_q | group_end);

  // few_left_q[k] is set when exactly k beats are left, so that the port
  // stall needs no compare of the count.
  logic [6:0] beats_total;

  assign beats_total = luma_beats_q + {1'b0, chroma_beats_q, 1'b0};

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q         <= PHASE_IDLE;
      current_valid_q <= 1'b0;
      pending_q       <= '0;
      beats_left_q    <= 7'd0;
      few_left_q      <= 4'b0001;
      template_done_q <= 1'b0;
    end else begin
      case (phase_q)
        PHASE_IDLE: begin
          if (unit_load) begin
            phase_q         <= PHASE_COUNT;
            template_done_q <= 1'b0;
          end
        end
        PHASE_COUNT: begin
          phase_q <= PHASE_TOTAL;
        end
        PHASE_TOTAL: begin
          phase_q      <= PHASE_RUN;
          pending_q    <= present_q;
          beats_left_q <= beats_total;
          for (int k = 0; k < 4; k++) begin
            few_left_q[k] <= (beats_total == 7'(k));
          end
        end
        PHASE_RUN: begin
          if (pop) begin
            beats_left_q <= beats_left_q - 7'd1;
            few_left_q   <= {beats_left_q == 7'd4, few_left_q[3:1]};
          end
          if (advance) begin
            current_valid_q <= |pending_q;
            pending_q       <= pending_q & ~lowest;
          end
          if (~|pending_q[7:0] & (~(current_valid_q & current_template_q) | group_end)) begin
            template_done_q <= 1'b1;
          end
          if (beats_left_q == 7'd0) begin
            phase_q <= PHASE_IDLE;
          end
        end
        default: begin
          phase_q <= PHASE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      current_template_q  <= next_template;
      current_ref_q       <= next_ref;
      current_comp_q      <= next_comp;
      current_ref_group_q <= next_ref_group;
      current_part_q      <= next_part;
      current_line_q      <= next_line;
      current_count_q     <= next_count;
      current_beat_q      <= 3'd0;
    end else if (pop) begin
      current_beat_q <= current_beat_q + 3'd1;
    end
  end

  assign load_ready    = (phase_q == PHASE_IDLE) & intra_free;
  assign template_done = template_done_q;

  // ---------------------------------------------------------------------------
  // Return port stall
  // ---------------------------------------------------------------------------

  // While a unit runs, the beats not yet across the port are those left minus
  // those in the skid buffer, and the port closes when they reach zero. The
  // port opens again only once the intra side has served the unit, and the
  // skid buffer then takes at most two beats ahead of the next load.
  logic port_open;

  assign port_open         = (phase_q == PHASE_IDLE) & intra_free;
  assign beat_ready        = pop;
  logic few_at_most;
  logic few_next;

  assign few_at_most = (few_left_q[1] & (beat_occupancy != 2'd0)) | (few_left_q[2] & beat_occupancy[1]);
  assign few_next    = beat_occupancy[1] ? few_left_q[3] : (beat_occupancy[0] ? few_left_q[2] : few_left_q[1]);

  // Outside the run phase only few_left_q[0] is set, so the terms of the
  // skid buffer occupancy, which arrives late, need no phase test.
  assign port_hold         = (~port_open & ((phase_q != PHASE_RUN) | few_left_q[0])) | few_at_most;
  assign port_hold_on_take = few_next;

  // ---------------------------------------------------------------------------
  // Intra reference forwarding
  // ---------------------------------------------------------------------------

  assign ref_valid = pop & current_ref_q;
  assign ref_comp  = current_comp_q;
  assign ref_group = current_ref_group_q;
  assign ref_beat  = {1'b0, current_beat_q};
  assign ref_data  = beat_data;

  // ---------------------------------------------------------------------------
  // Neighbor line banks
  // ---------------------------------------------------------------------------

  logic        line_write;
  logic        line_enable;
  logic [7:0]  line_addr;
  logic [63:0] low_write_data;
  logic [63:0] high_write_data;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] low_read_data;
  logic [63:0] high_read_data;
  // verilator lint_on UNUSEDSIGNAL
  logic        read_pending_q;

  // samples 0-3 of a beat in bank 0 and 4-7 in bank 1, one beat per address
  assign line_write      = pop & current_template_q;
  assign line_enable     = tp_rd_valid | line_write;
  assign line_addr       = tp_rd_valid ? {2'b00, tp_rd_part, tp_rd_line, tp_rd_beat}
                                       : {2'b00, current_part_q, current_line_q, current_beat_q};
  assign low_write_data  = {24'd0, beat_data[39:0]};
  assign high_write_data = {24'd0, beat_data[79:40]};

  gpm_sram_256x64 u_bank0 (
    .clk     (clk),
    .ce      (line_enable),
    .we      (line_write),
    .addr    (line_addr),
    .wr_data (low_write_data),
    .rd_data (low_read_data)
  );

  gpm_sram_256x64 u_bank1 (
    .clk     (clk),
    .ce      (line_enable),
    .we      (line_write),
    .addr    (line_addr),
    .wr_data (high_write_data),
    .rd_data (high_read_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending_q   <= 1'b0;
      tp_rd_data_valid <= 1'b0;
    end else begin
      read_pending_q   <= tp_rd_valid;
      tp_rd_data_valid <= read_pending_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending_q) begin
      tp_rd_data <= {high_read_data[39:0], low_read_data[39:0]};
    end
  end

  // ---------------------------------------------------------------------------
  // Latency check
  // ---------------------------------------------------------------------------

  // The intra latency check counts from the assembly, so a reference beat
  // must reach the intra side in the cycle it leaves the return port
  // register, the first of the six stages.
  always_ff @(posedge clk) begin
    if (!rst && ref_valid) begin
      assert (beat_valid && beat_ready && ref_data == beat_data)
        else $error("intra reference left the neighbor lines after its beat left the return port register");
    end
  end

endmodule
