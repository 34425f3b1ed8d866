// ============================================================================
// gpm_blend.sv : blend sequencer and lanes
// ============================================================================

module gpm_blend
  import gpm_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  // unit from control
  input  logic         start,
  // verilator lint_off UNUSEDSIGNAL
  input  unit_t        unit,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         slot,
  output logic         done,
  input  logic [9:0]   words_written,

  // inter-prediction buffer read port
  output logic         ib_rd_valid,
  output logic         ib_rd_slot,
  output logic [9:0]   ib_rd_word,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         ib_rd_ready,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         ib_rd_data_valid,
  input  logic [127:0] ib_rd_data,

  // weight mask read port
  output logic         mk_rd_valid,
  output logic         mk_rd_slot,
  output logic [7:0]   mk_rd_addr,
  input  logic         mk_rd_data_valid,
  input  logic [63:0]  mk_rd_data,

  // intra stream
  input  logic         intra_valid,
  output logic         intra_ready,
  input  logic [79:0]  intra_data,

  // prediction output
  output logic         out_valid,
  input  logic         out_ready,
  output logic [79:0]  out_data
);

  // Below 8 lanes each beat takes two passes of four samples.
  localparam int PASSES = (LANES == 8) ? 1 : 2;
  localparam int WIDTH  = 8 / PASSES;

  // One read of each buffer serves one pass. The inter read leaves from a
  // request register of its own a cycle after the issue, so both reads
  // return three cycles after it, where the pass joins the intra stream. A
  // pass that cannot enter the lanes then (no inter data, no intra beat, or
  // the output stalled) waits in the first lane stage, and the passes
  // behind it are dropped and issued again, because only the intra stream
  // is consumed.
  typedef struct packed {
    logic [1:0] comp;
    logic [2:0] strip;
    logic [5:0] row;
    logic [9:0] word;
    logic [9:0] next_word;
    logic [7:0] mask;
    logic       row_end;
    logic       strip_end;
    logic       pass;
  } op_t;

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  logic unit_clk;
  logic flight_clk;
  logic issue_q;
  logic flight_valid_q [3];

  gpm_clock_gate u_gate_unit (
    .clk         (clk),
    .enable      (start),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  gpm_clock_gate u_gate_flight (
    .clk         (clk),
    .enable      (issue_q | flight_valid_q[0] | flight_valid_q[1]),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (flight_clk)
  );

  // ---------------------------------------------------------------------------
  // Unit registers
  // ---------------------------------------------------------------------------

  logic       narrow_q;
  logic       slot_q;
  logic [5:0] luma_row_before_q;
  logic [5:0] chroma_row_before_q;
  logic [2:0] luma_strip_before_q;
  logic [2:0] chroma_strip_before_q;
  logic       chroma_single_q;

  always_ff @(posedge unit_clk) begin
    narrow_q            <= (unit.width_code == 2'd0);
    slot_q              <= slot;
    luma_row_before_q     <= (6'd8 << unit.height_code) - 6'd2;
    chroma_row_before_q   <= (unit.width_code == 2'd0) ? (6'd2 << unit.height_code) - 6'd2 : (6'd4 << unit.height_code) - 6'd2;
    luma_strip_before_q   <= (3'd1 << unit.width_code) - 3'd2;
    chroma_strip_before_q <= (3'd1 << (unit.width_code - 2'd1)) - 3'd2;
    chroma_single_q       <= (unit.width_code <= 2'd1);
  end

  // ---------------------------------------------------------------------------
  // Issue sequencer
  // ---------------------------------------------------------------------------

  op_t        op_q;
  logic       pending_q;
  logic       busy_q;
  op_t        flight_q [3];
  logic [2:0] flight_last_q;
  logic [9:0] words_q;

  logic       arrival;
  logic       present;
  logic       commit;
  logic       direct;
  logic       park;
  logic       resume;
  logic       parked_q;
  logic       parked_pass_q;
  logic       parked_last_q;
  logic       stage_free;
  logic       drop;
  logic       stall;
  logic       row_end;
  logic       strip_end;
  logic       beat_end;
  logic       op_last;
  op_t        op_succ;
  op_t        op_next;
  logic       pending_next;
  logic       ready_next;

  // A read that the inter buffer refused, because a write took its bank,
  // arrives without read data and is dropped like any other pass. The
  // buffer's ready is left unused: it is decoded from the read word, and
  // through the issue logic it formed a loop that no register cut.
  assign arrival = flight_valid_q[2];
  assign present = arrival & ib_rd_data_valid;
  // A pass whose inter data is present waits in the first lane stage for
  // its intra beat, so it enters the lanes in the cycle the beat arrives.
  // Passes that arrive meanwhile are dropped.
  assign direct  = present & ~parked_q & intra_valid & ~stall;
  assign park    = present & ~parked_q & ~(intra_valid & ~stall) & stage_free;
  assign resume = parked_q & intra_valid & ~stall;
  assign commit  = direct | resume;
  assign drop    = arrival & ~direct & ~park;

  // end of row, strip and beat for the op in the issue register
  // Every op carries whether it ends its row and its strip. The flags of
  // the next op come from the row and strip before the last, and a row or
  // strip that starts at 0 never ends there, since every component has at
  // least two rows.
  assign row_end   = op_q.row_end;
  assign strip_end = op_q.strip_end;
  assign beat_end  = (PASSES == 1) | op_q.pass;
  assign op_last   = (op_q.comp == 2'd2) & strip_end & row_end & beat_end;

  // Mask word {y, x[5:4]} holds luma row y, x = 16c..16c+15. Units 8 wide
  // keep rows y and y + 2 in one word, at address {y[5:2], y[0], 00}.
  function automatic logic [7:0] mask_address(logic chroma, logic narrow, logic [2:0] strip, logic [5:0] row);
    case ({chroma, narrow})
      2'b00:   return {row, strip[2:1]};
      2'b01:   return {1'b0, row[5:2], row[0], 2'b00};
      2'b10:   return {row[4:0], 1'b0, strip[1:0]};
      default: return {1'b0, row[3:0], 3'b000};
    endcase
  endfunction

  always_comb begin
    op_succ = op_q;
    if (!beat_end) begin
      op_succ.pass = 1'b1;
    end else begin
      op_succ.pass = 1'b0;
      op_succ.word      = op_q.next_word;
      op_succ.next_word = op_q.next_word + 10'd1;
      if (!row_end) begin
        op_succ.row     = op_q.row + 6'd1;
        op_succ.row_end = op_q.row == ((op_q.comp == 2'd0) ? luma_row_before_q : chroma_row_before_q);
      end else begin
        op_succ.row     = 6'd0;
        op_succ.row_end = 1'b0;
        if (!strip_end) begin
          op_succ.strip     = op_q.strip + 3'd1;
          op_succ.strip_end = op_q.strip == ((op_q.comp == 2'd0) ? luma_strip_before_q : chroma_strip_before_q);
        end else begin
          op_succ.strip     = 3'd0;
          op_succ.strip_end = chroma_single_q;
          op_succ.comp      = op_q.comp + 2'd1;
        end
      end
    end
    op_succ.mask = mask_address(op_succ.comp != 2'd0, narrow_q, op_succ.strip, op_succ.row);
  end

  // word below the written count, by the borrow of their difference
  function automatic logic written(logic [9:0] word, logic [9:0] count);
    logic [9:0] carry;
    logic [9:0] propagate;
    carry     = ~word & count;
    propagate = ~word ^ count;
    for (int span = 1; span < 10; span = span * 2) begin
      for (int i = 9; i >= span; i--) begin
        carry[i]     = carry[i] | (propagate[i] & carry[i - span]);
        propagate[i] = propagate[i] & propagate[i - span];
      end
    end
    return carry[9];
  endfunction

  // The written count is taken a cycle late, which only holds a read back,
  // because the words of the unit's slot stay written until its blend is
  // done. The sequencer starts a cycle after the start, from the unit
  // registers, and by then the count register holds the new unit's count.
  logic start_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      words_q <= 10'd0;
      start_q <= 1'b0;
    end else begin
      words_q <= words_written;
      start_q <= start;
    end
  end

  always_comb begin
    if (start_q) begin
      op_next           = '0;
      op_next.next_word = 10'd1;
      op_next.strip_end = narrow_q;
      pending_next      = 1'b1;
      ready_next        = (words_q != 10'd0);
    end else if (drop) begin
      op_next      = flight_q[2];
      pending_next = 1'b1;
      ready_next   = written(flight_q[2].word, words_q);
    end else if (issue_q) begin
      op_next      = op_succ;
      pending_next = ~op_last;
      ready_next   = beat_end ? written(op_q.next_word, words_q) : written(op_q.word, words_q);
    end else begin
      op_next      = op_q;
      pending_next = pending_q;
      ready_next   = written(op_q.word, words_q);
    end
  end

  // A dropped pass is read again four cycles after its first read, so a
  // write stream of one word a cycle has moved to another bank by then.
  always_ff @(posedge clk) begin
    if (rst) begin
      op_q      <= '0;
      pending_q <= 1'b0;
      issue_q   <= 1'b0;
    end else begin
      op_q      <= op_next;
      pending_q <= pending_next;
      issue_q   <= pending_next & ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      parked_q <= 1'b0;
    end else if (park) begin
      parked_q <= 1'b1;
    end else if (resume) begin
      parked_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (park) begin
      parked_pass_q <= flight_q[2].pass;
      parked_last_q <= flight_last_q[2];
    end
  end

  // inter buffer request register
  logic       ib_valid_q;
  logic [9:0] ib_word_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ib_valid_q <= 1'b0;
    end else begin
      ib_valid_q <= issue_q;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_q) begin
      ib_word_q <= op_q.word;
    end
  end

  assign ib_rd_valid = ib_valid_q;
  assign ib_rd_slot  = slot_q;
  assign ib_rd_word  = ib_word_q;
  assign mk_rd_valid = issue_q;
  assign mk_rd_slot  = slot_q;
  assign mk_rd_addr  = op_q.mask;

  // ---------------------------------------------------------------------------
  // Reads in flight
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid_q[0] <= 1'b0;
      flight_valid_q[1] <= 1'b0;
      flight_valid_q[2] <= 1'b0;
    end else begin
      flight_valid_q[0] <= issue_q & ~drop;
      flight_valid_q[1] <= flight_valid_q[0] & ~drop;
      flight_valid_q[2] <= flight_valid_q[1] & ~drop;
    end
  end

  always_ff @(posedge flight_clk) begin
    flight_q[0]   <= op_q;
    flight_q[1]   <= flight_q[0];
    flight_q[2]   <= flight_q[1];
    flight_last_q <= {flight_last_q[1:0], op_last};
  end

  // ---------------------------------------------------------------------------
  // Lane inputs
  // ---------------------------------------------------------------------------

  logic chroma;
  logic half;
  logic pass;
  logic commit_pass;
  logic commit_last;

  assign chroma = (flight_q[1].comp != 2'd0);
  assign half   = narrow_q ? flight_q[1].row[1] : flight_q[1].strip[0];
  assign pass   = (PASSES == 2) & flight_q[2].pass;

  assign commit_pass = parked_q ? (PASSES == 2) & parked_pass_q : pass;
  assign commit_last = parked_q ? parked_last_q : flight_last_q[2];

  logic [15:0] lane_inter  [WIDTH];
  logic [9:0]  lane_intra  [WIDTH];
  logic [4:0]  lane_terms  [WIDTH];
  logic [9:0]  lane_result [WIDTH];

  // Every mask entry is recoded ahead of the lane selects, so that only
  // the select and the wire to the lanes follow the mask read register.
  // The inter factor 0 to 8 is split into {0, 4, 8} plus {0, +-1, +-2},
  // so its product takes two partial terms in the lane.
  function automatic logic [4:0] factor_terms(logic [3:0] factor);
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
    return {four, eight, one, two, negative};
  endfunction

  logic [15:0][4:0] entry_terms;

  // Each entry keeps its own copy of the intra part, to keep its load low.
  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic       part_q;
    logic [3:0] weight;

    always_ff @(posedge unit_clk) begin
      part_q <= unit.intra_part;
    end

    assign weight             = mk_rd_data[4*entry +: 4];
    assign entry_terms[entry] = part_q ? factor_terms(weight) : factor_terms(4'd8 - weight);
  end

  // Each lane keeps its own copy of the sample and mask selects, set a
  // cycle ahead.
  for (genvar lane = 0; lane < WIDTH; lane++) begin : g_select
    logic       chroma_q;
    logic       half_q;
    logic [2:0] sample;
    logic [2:0] intra_sample;
    logic [3:0] index;

    always_ff @(posedge flight_clk) begin
      chroma_q <= chroma;
      half_q   <= half;
    end

    if (PASSES == 2) begin : g_pass
      logic pass_q;

      always_ff @(posedge flight_clk) begin
        pass_q <= flight_q[1].pass;
      end

      assign sample       = pass_q ? 3'(lane + 4) : 3'(lane);
      assign intra_sample = commit_pass ? 3'(lane + 4) : 3'(lane);
    end else begin : g_whole
      assign sample       = 3'(lane);
      assign intra_sample = 3'(lane);
    end

    assign index = chroma_q ? {sample, 1'b0} : {half_q, sample};

    assign lane_inter[lane] = ib_rd_data[16*sample +: 16];
    assign lane_intra[lane] = intra_data[10*intra_sample +: 10];
    assign lane_terms[lane] = entry_terms[index];
  end

  // ---------------------------------------------------------------------------
  // Lane pipeline control
  // ---------------------------------------------------------------------------

  logic [3:0] stage_valid_q;
  logic [3:0] stage_pass_q;
  logic [3:0] stage_last_q;
  logic       done_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid_q <= 4'b0000;
      stage_pass_q  <= 4'b0000;
      stage_last_q  <= 4'b0000;
    end else if (!stall) begin
      stage_valid_q <= {stage_valid_q[2:0], commit};
      stage_pass_q  <= {stage_pass_q[2:0], commit_pass};
      stage_last_q  <= {stage_last_q[2:0], commit_last};
    end
  end

  assign out_valid   = stage_valid_q[3] & ((PASSES == 1) | stage_pass_q[3]);
  assign stall       = out_valid & ~out_ready;
  assign stage_free  = ~stage_valid_q[0] | ~stall;
  assign intra_ready = (parked_q | present) & ~stall & ((PASSES == 1) | commit_pass);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      done_q <= out_valid & out_ready & stage_last_q[3];
      if (start) begin
        busy_q <= 1'b1;
      end else if (done_q) begin
        busy_q <= 1'b0;
      end
    end
  end

  assign done = done_q;

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  logic diff_enable;
  logic part_enable;
  logic res_enable;

  assign diff_enable = stage_valid_q[0] & ~stall;
  assign part_enable = stage_valid_q[1] & ~stall;
  assign res_enable  = stage_valid_q[2] & ~stall;

  for (genvar lane = 0; lane < WIDTH; lane++) begin : g_lane
    gpm_blend_lane u_lane (
      .clk         (clk),
      .rst         (rst),
      .test_enable (test_enable),
      .in_enable   (direct | park),
      .intra_enable (commit),
      .diff_enable (diff_enable),
      .part_enable (part_enable),
      .res_enable  (res_enable),
      .inter       (lane_inter[lane]),
      .intra       (lane_intra[lane]),
      .terms       (lane_terms[lane]),
      .result      (lane_result[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // Output beat
  // ---------------------------------------------------------------------------

  if (PASSES == 1) begin : g_single
    for (genvar lane = 0; lane < 8; lane++) begin : g_sample
      assign out_data[10*lane +: 10] = lane_result[lane];
    end
  end else begin : g_double
    // first-pass results wait here for the second pass
    logic        hold_clk;
    logic [39:0] hold_q;

    gpm_clock_gate u_gate_hold (
      .clk         (clk),
      .enable      (stage_valid_q[3] & ~stage_pass_q[3]),
      .reset       (rst),
      .test_enable (test_enable),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_q <= {lane_result[3], lane_result[2], lane_result[1], lane_result[0]};
    end

    assign out_data[39:0]  = hold_q;
    assign out_data[79:40] = {lane_result[3], lane_result[2], lane_result[1], lane_result[0]};
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(start && busy_q))
        else $error("blend started while a unit is in progress");
      assert (!arrival || mk_rd_data_valid)
        else $error("mask read data out of step with the blend sequencer");
    end
  end

  // The last flight stage is cleared by the second reset cycle alone, which
  // the interface's minimum reset of four edges gives through the reset tree.
  logic [1:0] reset_history_q;

  always_ff @(posedge clk) begin
    reset_history_q <= {reset_history_q[0], rst};
  end

  always_ff @(posedge clk) begin
    if (reset_history_q[0] && !rst) begin
      assert (reset_history_q[1])
        else $error("blend reset held for a single cycle");
    end
  end

endmodule
