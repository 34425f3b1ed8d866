// ============================================================================
// gpm_sad.sv : template search engine
// ============================================================================

module gpm_sad #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_enable,

  // unit
  input  logic                start,
  input  gpm_pkg::unit_t      unit,
  output logic                done,
  output logic signed [4:0]   best_dx,
  output logic signed [4:0]   best_dy,

  // window read
  output logic                rd_valid,
  output logic                rd_window,
  output logic [1:0]          rd_comp,
  output logic [6:0]          rd_row,
  output logic [6:0]          rd_col,
  input  logic                rd_data_valid,
  input  logic [239:0]        rd_data,

  // template read
  output logic                tp_rd_valid,
  output logic                tp_rd_part,
  output logic [1:0]          tp_rd_line,
  output logic [2:0]          tp_rd_beat,
  input  logic                tp_rd_data_valid,
  input  logic [79:0]         tp_rd_data
);

  // Lane counts between 5 and 7 run the search at four samples a cycle,
  // because a template beat holds eight samples.
  localparam int PATH       = (LANES >= 8) ? 8 : 4;
  localparam int SETS       = PATH / 4;
  localparam int CANDIDATES = 17;
  localparam int COST_BITS  = 19;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_LOAD,
    PHASE_ABOVE_A,
    PHASE_ABOVE_B,
    PHASE_LEFT
  } phase_t;

  typedef struct packed {
    logic              valid;
    logic              left;
    logic              set;
    logic              group0;
    logic              group1;
    logic              first0;
    logic              first1;
    logic              last0;
    logic              last1;
    logic              final_row;
    logic signed [4:0] dy;
    logic              half;
    logic              buffer;
    logic [2:0]        row;
  } tag_t;

  typedef struct packed {
    logic       valid;
    logic       buffer;
    logic [1:0] line;
  } load_t;

  // ---------------------------------------------------------------------------
  // Unit registers
  // ---------------------------------------------------------------------------

  phase_t            phase_q;
  logic [6:0]        step_q;
  logic signed [4:0] row_q;
  logic              paired_q;
  logic              final_group_q;
  logic              parity_q;
  logic              window_q;
  logic              above_q;
  logic              left_q;
  logic signed [4:0] range_q;
  logic [1:0]        width_code_q;
  logic [1:0]        height_code_q;
  logic [CANDIDATES-1:0] dx_mask_q;

  logic search_active;

  assign search_active = unit.search_enable & (unit.search_range != 4'd0) & (unit.above_avail | unit.left_avail);

  always_ff @(posedge clk) begin
    if (start && phase_q == PHASE_IDLE) begin
      window_q      <= unit.window;
      above_q       <= unit.above_avail;
      left_q        <= unit.left_avail;
      range_q       <= 5'(unit.search_range);
      width_code_q  <= unit.width_code;
      height_code_q <= unit.height_code;
      for (int j = 0; j < CANDIDATES; j++) begin
        dx_mask_q[j] <= (j >= 8 - int'(unit.search_range)) && (j <= 8 + int'(unit.search_range));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  logic [6:0] above_last;
  logic [6:0] height;
  logic [3:0] blocks;
  logic       paired;
  logic [6:0] left_last;
  logic       step_end;
  logic       group_end;
  logic       unit_end;
  logic       issuing;

  assign above_last = (PATH == 8) ? (7'd4 << width_code_q) - 7'd1 : (7'd8 << width_code_q) - 7'd1;
  assign height     = 7'd8 << height_code_q;
  assign blocks     = 4'd1 << height_code_q;
  assign paired     = paired_q;
  assign left_last  = paired ? height : height - 7'd1;
  assign issuing    = (phase_q == PHASE_ABOVE_A) | (phase_q == PHASE_ABOVE_B) | (phase_q == PHASE_LEFT);

  always_comb begin
    case (phase_q)
      PHASE_LOAD:    step_end = (step_q == 7'd3);
      PHASE_ABOVE_A: step_end = (step_q == above_last);
      PHASE_ABOVE_B: step_end = (step_q == above_last);
      PHASE_LEFT:    step_end = (step_q == left_last);
      default:       step_end = 1'b0;
    endcase
  end

  assign group_end = step_end & ((phase_q == PHASE_LEFT) | (~left_q & ((phase_q == PHASE_ABOVE_B) | ((phase_q == PHASE_ABOVE_A) & ~paired))));
  assign unit_end  = group_end & final_group_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= PHASE_IDLE;
    end else begin
      case (phase_q)
        PHASE_IDLE: begin
          if (start && search_active) begin
            phase_q <= unit.left_avail ? PHASE_LOAD : PHASE_ABOVE_A;
          end
        end
        PHASE_LOAD: begin
          if (step_end) begin
            phase_q <= above_q ? PHASE_ABOVE_A : PHASE_LEFT;
          end
        end
        PHASE_ABOVE_A: begin
          if (unit_end) begin
            phase_q <= PHASE_IDLE;
          end else if (group_end) begin
            phase_q <= PHASE_ABOVE_A;
          end else if (step_end) begin
            phase_q <= paired ? PHASE_ABOVE_B : PHASE_LEFT;
          end
        end
        PHASE_ABOVE_B: begin
          if (unit_end) begin
            phase_q <= PHASE_IDLE;
          end else if (group_end) begin
            phase_q <= PHASE_ABOVE_A;
          end else if (step_end) begin
            phase_q <= PHASE_LEFT;
          end
        end
        PHASE_LEFT: begin
          if (unit_end) begin
            phase_q <= PHASE_IDLE;
          end else if (step_end) begin
            phase_q <= above_q ? PHASE_ABOVE_A : PHASE_LEFT;
          end
        end
        default: begin
          phase_q <= PHASE_IDLE;
        end
      endcase
    end
  end

  // The pairing and last-group flags of a candidate row group are set as
  // its row is, which keeps the row compares out of the sequencer.
  logic signed [4:0] next_row;

  assign next_row = row_q + 5'(SETS);

  always_ff @(posedge clk) begin
    if (phase_q == PHASE_IDLE) begin
      step_q        <= 7'd0;
      row_q         <= -5'(unit.search_range);
      paired_q      <= (SETS == 2) && (unit.search_range != 4'd0);
      final_group_q <= (unit.search_range == 4'd0);
      parity_q      <= 1'b0;
    end else if (step_end) begin
      step_q <= 7'd0;
      if (group_end) begin
        row_q         <= next_row;
        paired_q      <= (SETS == 2) && (next_row < range_q);
        final_group_q <= (next_row + 5'(SETS) > range_q);
      end
      if (phase_q == PHASE_LEFT && height_code_q == 2'd0) begin
        parity_q <= ~parity_q;
      end
    end else begin
      step_q <= step_q + 7'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------

  logic              issue_left;
  logic              issue_b;
  logic signed [4:0] issue_dy;
  logic [1:0]        issue_line;
  logic [2:0]        issue_group;
  logic              issue_half;
  logic [6:0]        issue_row;
  logic [6:0]        issue_col;
  logic              load_step;
  logic [3:0]        load_block;
  tag_t              issue_tag;
  load_t             issue_load;
  logic              issue_tp_valid;
  logic              issue_tp_part;
  logic [1:0]        issue_tp_line;
  logic [2:0]        issue_tp_beat;

  assign issue_left  = (phase_q == PHASE_LEFT);
  assign issue_b     = (phase_q == PHASE_ABOVE_B);
  assign issue_dy    = row_q + 5'(issue_b);
  assign issue_line  = step_q[1:0];
  assign issue_half  = (PATH == 4) & step_q[2];
  assign issue_group = (PATH == 8) ? step_q[4:2] : step_q[5:3];

  assign issue_row = issue_left ? 7'd12 + 7'(row_q) + step_q : 7'd11 + 7'(issue_dy) - 7'(issue_line);
  assign issue_col = issue_left ? 7'd0 : 7'd4 + {1'b0, issue_group, 3'd0} + {4'd0, issue_half, 2'd0};

  // template blocks of the left sweep load four steps ahead of their use
  assign load_step  = issue_left & (step_q[2:0] >= 3'd2) & (step_q[2:0] <= 3'd5);
  assign load_block = step_q[6:3] + 4'd1;

  always_comb begin
    issue_tp_valid = 1'b0;
    issue_tp_part  = 1'b0;
    issue_tp_line  = issue_line;
    issue_tp_beat  = issue_group;
    issue_load     = '0;
    case (phase_q)
      PHASE_LOAD: begin
        issue_tp_valid    = 1'b1;
        issue_tp_part     = 1'b1;
        issue_tp_beat     = 3'd0;
        issue_load.valid  = 1'b1;
        issue_load.buffer = parity_q;
        issue_load.line   = issue_line;
      end
      PHASE_ABOVE_A,
      PHASE_ABOVE_B: begin
        issue_tp_valid = 1'b1;
      end
      PHASE_LEFT: begin
        issue_tp_valid    = load_step;
        issue_tp_part     = 1'b1;
        issue_tp_line     = 2'(step_q[2:0] - 3'd2);
        issue_tp_beat     = (load_block == blocks) ? 3'd0 : load_block[2:0];
        issue_load.valid  = load_step;
        issue_load.buffer = load_block[0] ^ parity_q;
        issue_load.line   = 2'(step_q[2:0] - 3'd2);
      end
      default: begin
        issue_tp_valid = 1'b0;
      end
    endcase
  end

  always_comb begin
    issue_tag           = '0;
    issue_tag.valid     = issuing;
    issue_tag.left      = issue_left;
    issue_tag.set       = issue_b;
    issue_tag.group0    = issue_left & (step_q < height);
    issue_tag.group1    = issue_left & paired & (step_q != 7'd0);
    issue_tag.first0    = (phase_q == PHASE_ABOVE_A || (issue_left && !above_q)) && step_q == 7'd0;
    issue_tag.first1    = paired && ((issue_b && step_q == 7'd0) || (issue_left && !above_q && step_q == 7'd1));
    issue_tag.last0     = (phase_q == PHASE_ABOVE_A && step_end && !left_q) || (issue_left && step_q == height - 7'd1);
    issue_tag.last1     = (issue_b && step_end && !left_q) || (issue_left && paired && step_q == height);
    issue_tag.final_row = unit_end;
    issue_tag.dy        = row_q;
    issue_tag.half      = issue_half;
    issue_tag.buffer    = step_q[3] ^ parity_q;
    issue_tag.row       = step_q[2:0];
  end

  // Issue registers drive both read ports. The template read leaves one
  // cycle after the window read, because its data returns two cycles after
  // the request and the window row four.
  tag_t  tag_q  [10];
  load_t load_q [4];

  logic       tp_issue_valid_q;
  logic       tp_issue_part_q;
  logic [1:0] tp_issue_line_q;
  logic [2:0] tp_issue_beat_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid         <= 1'b0;
      tp_issue_valid_q <= 1'b0;
      tp_rd_valid      <= 1'b0;
    end else begin
      rd_valid         <= issuing;
      tp_issue_valid_q <= issue_tp_valid;
      tp_rd_valid      <= tp_issue_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    rd_row          <= issue_row;
    rd_col          <= issue_col;
    tp_issue_part_q <= issue_tp_part;
    tp_issue_line_q <= issue_tp_line;
    tp_issue_beat_q <= issue_tp_beat;
    tp_rd_part      <= tp_issue_part_q;
    tp_rd_line      <= tp_issue_line_q;
    tp_rd_beat      <= tp_issue_beat_q;
  end

  assign rd_window = window_q;
  assign rd_comp   = 2'd0;

  // tag pipeline, stage n lines up with data n cycles after the read
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int n = 0; n < 10; n++) begin
        tag_q[n].valid <= 1'b0;
      end
      for (int n = 0; n < 4; n++) begin
        load_q[n].valid <= 1'b0;
      end
    end else begin
      tag_q[0] <= issue_tag;
      for (int n = 1; n < 10; n++) begin
        tag_q[n] <= tag_q[n-1];
      end
      load_q[0] <= issue_load;
      for (int n = 1; n < 4; n++) begin
        load_q[n] <= load_q[n-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Left template buffer
  // ---------------------------------------------------------------------------

  // two blocks of eight rows by four columns
  logic [79:0] column_q [2][4];

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar c = 0; c < 4; c++) begin : g_column
      logic        column_clk;
      logic [79:0] data_q;

      gpm_clock_gate u_gate (
        .clk         (clk),
        .enable      (load_q[3].valid && load_q[3].buffer == 1'(b) && load_q[3].line == 2'(c)),
        .reset       (rst),
        .test_enable (test_enable),
        .gated_clk   (column_clk)
      );

      always_ff @(posedge column_clk) begin
        data_q <= tp_rd_data;
      end

      assign column_q[b][c] = data_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Template operands
  // ---------------------------------------------------------------------------

  logic [9:0] template_q [PATH];
  logic [9:0] template_d [PATH];
  logic       template_clk;

  always_comb begin
    for (int l = 0; l < PATH; l++) begin
      if (!tag_q[3].left) begin
        template_d[l] = tp_rd_data[10 * ((PATH == 8) ? l : l + 4 * int'(tag_q[3].half)) +: 10];
      end else if (l < 4) begin
        template_d[l] = column_q[tag_q[3].buffer][3 - l][10 * tag_q[3].row +: 10];
      end else begin
        template_d[l] = template_q[l - 4];
      end
    end
  end

  gpm_clock_gate u_gate_template (
    .clk         (clk),
    .enable      (tag_q[3].valid),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (template_clk)
  );

  always_ff @(posedge template_clk) begin
    for (int l = 0; l < PATH; l++) begin
      template_q[l] <= template_d[l];
    end
  end

  // One copy of the template for each group of candidates, loaded as the
  // window row arrives. The copies also cut the fanout of 17 adders a bit.
  localparam int COPIES = 4;

  logic [9:0] operand_q [COPIES][PATH];
  logic       operand_clk;

  gpm_clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (tag_q[4].valid),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    for (int c = 0; c < COPIES; c++) begin
      for (int l = 0; l < PATH; l++) begin
        operand_q[c][l] <= template_q[l];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Window row
  // ---------------------------------------------------------------------------

  // The row is registered here, once for lanes 0 to 3 and once for lanes 4
  // to 7, because the refwin row register fans out to every interpolation
  // lane as well. The upper copy is shifted by four samples in the left sweep.
  localparam int SPAN = 10 * (CANDIDATES + 3);

  logic [SPAN-1:0] window_low_q;
  logic [SPAN-1:0] window_high_q;
  logic            window_clk;

  gpm_clock_gate u_gate_window (
    .clk         (clk),
    .enable      (tag_q[4].valid),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_low_q <= rd_data[SPAN-1:0];
  end

  if (PATH == 8) begin : g_window_high
    always_ff @(posedge window_clk) begin
      window_high_q <= tag_q[4].left ? rd_data[SPAN-1:0] : rd_data[SPAN+39:40];
    end
  end else begin : g_window_none
    assign window_high_q = '0;
  end

  // ---------------------------------------------------------------------------
  // Differences
  // ---------------------------------------------------------------------------

  // The difference is kept as t + ~r and its carry. The pair stage inverts
  // it when t <= r and adds the carry back, which keeps the invert out of
  // this stage and saves an incrementer in every lane.
  logic [9:0]      diff_q  [CANDIDATES][PATH];
  logic [9:0]      diff_d  [CANDIDATES][PATH];
  logic [PATH-1:0] carry_q [CANDIDATES];
  logic            carry_d [CANDIDATES][PATH];
  logic            diff_clk;

  always_comb begin
    for (int j = 0; j < CANDIDATES; j++) begin
      for (int l = 0; l < PATH; l++) begin
        logic [9:0]  sample;
        logic [10:0] total;
        if (l >= 4) begin
          sample = window_high_q[10 * (j + l - 4) +: 10];
        end else begin
          sample = window_low_q[10 * (j + l) +: 10];
        end
        total         = {1'b0, operand_q[j * COPIES / CANDIDATES][l]} + {1'b0, ~sample};
        carry_d[j][l] = total[10];
        diff_d[j][l]  = total[9:0];
      end
    end
  end

  gpm_clock_gate u_gate_diff (
    .clk         (clk),
    .enable      (tag_q[5].valid),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (diff_clk)
  );

  always_ff @(posedge diff_clk) begin
    for (int j = 0; j < CANDIDATES; j++) begin
      for (int l = 0; l < PATH; l++) begin
        diff_q[j][l]  <= diff_d[j][l];
        carry_q[j][l] <= carry_d[j][l];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lane pair sums
  // ---------------------------------------------------------------------------

  // Sums from here on are split at bit 7, and the carry out of the low
  // part goes into the high part of the next stage, so that no adder
  // ripples more than eight bits. One carry of each pair goes in as the
  // adder's carry input, the other is passed on as a spare bit.
  localparam int PAIRS = PATH / 2;

  logic [PAIRS-1:0][7:0] pair_low_q   [CANDIDATES];
  logic [PAIRS-1:0][3:0] pair_high_q  [CANDIDATES];
  logic [7:0] pair_low_d   [CANDIDATES][PAIRS];
  logic [3:0] pair_high_d  [CANDIDATES][PAIRS];
  logic [PAIRS-1:0] pair_spare_q [CANDIDATES];
  logic       pair_clk;

  always_comb begin
    for (int j = 0; j < CANDIDATES; j++) begin
      for (int q = 0; q < PAIRS; q++) begin
        logic [9:0] first;
        logic [9:0] second;
        first            = carry_q[j][2*q]   ? diff_q[j][2*q]   : ~diff_q[j][2*q];
        second           = carry_q[j][2*q+1] ? diff_q[j][2*q+1] : ~diff_q[j][2*q+1];
        pair_low_d[j][q]  = 8'(first[6:0]) + 8'(second[6:0]) + 8'(carry_q[j][2*q]);
        pair_high_d[j][q] = 4'(first[9:7]) + 4'(second[9:7]);
      end
    end
  end

  gpm_clock_gate u_gate_pair (
    .clk         (clk),
    .enable      (tag_q[6].valid),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    for (int j = 0; j < CANDIDATES; j++) begin
      for (int q = 0; q < PAIRS; q++) begin
        pair_low_q[j][q]   <= pair_low_d[j][q];
        pair_high_q[j][q]  <= pair_high_d[j][q];
        pair_spare_q[j][q] <= carry_q[j][2*q+1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lane sums
  // ---------------------------------------------------------------------------

  logic [SETS-1:0][7:0] sum_low_q   [CANDIDATES];
  logic [SETS-1:0][4:0] sum_high_q  [CANDIDATES];
  logic [7:0] sum_low_d   [CANDIDATES][SETS];
  logic [4:0] sum_high_d  [CANDIDATES][SETS];
  logic [SETS-1:0] sum_spare_q [CANDIDATES];
  logic       sum_clk;

  always_comb begin
    for (int j = 0; j < CANDIDATES; j++) begin
      for (int s = 0; s < SETS; s++) begin
        sum_low_d[j][s]  = 8'(pair_low_q[j][2*s][6:0]) + 8'(pair_low_q[j][2*s+1][6:0]) + 8'(pair_spare_q[j][2*s]);
        sum_high_d[j][s] = 5'(pair_high_q[j][2*s]) + 5'(pair_high_q[j][2*s+1]) + 5'(pair_low_q[j][2*s][7]) + 5'(pair_low_q[j][2*s+1][7]);
      end
    end
  end

  gpm_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (tag_q[7].valid),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int j = 0; j < CANDIDATES; j++) begin
      for (int s = 0; s < SETS; s++) begin
        sum_low_q[j][s]   <= sum_low_d[j][s];
        sum_high_q[j][s]  <= sum_high_d[j][s];
        sum_spare_q[j][s] <= pair_spare_q[j][2*s+1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Row totals
  // ---------------------------------------------------------------------------

  // In the above sweep all lanes serve one candidate row, and the active set
  // takes the other set's sum as well. The other set's spare goes on to the
  // accumulator as its carry input.
  logic [SETS-1:0][7:0] total_low_q   [CANDIDATES];
  logic [SETS-1:0][5:0] total_high_q  [CANDIDATES];
  logic [SETS-1:0] total_spare_q [CANDIDATES];
  logic [7:0] total_low_d   [CANDIDATES][SETS];
  logic [5:0] total_high_d  [CANDIDATES][SETS];
  logic [SETS-1:0] combine_q     [CANDIDATES];
  logic       total_clk;

  // a copy of the combine flag for every candidate and set
  always_ff @(posedge clk) begin
    for (int j = 0; j < CANDIDATES; j++) begin
      for (int s = 0; s < SETS; s++) begin
        combine_q[j][s] <= (SETS == 2) & ~tag_q[7].left;
      end
    end
  end

  always_comb begin
    for (int j = 0; j < CANDIDATES; j++) begin
      for (int s = 0; s < SETS; s++) begin
        logic [7:0] other_low;
        logic [4:0] other_high;
        other_low          = combine_q[j][s] ? sum_low_q[j][SETS-1-s] : 8'd0;
        other_high         = combine_q[j][s] ? sum_high_q[j][SETS-1-s] : 5'd0;
        total_low_d[j][s]  = 8'(sum_low_q[j][s][6:0]) + 8'(other_low[6:0]) + 8'(sum_spare_q[j][s]);
        total_high_d[j][s] = 6'(sum_high_q[j][s]) + 6'(other_high) + 6'(sum_low_q[j][s][7]) + 6'(other_low[7]);
      end
    end
  end

  gpm_clock_gate u_gate_total (
    .clk         (clk),
    .enable      (tag_q[8].valid),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    for (int j = 0; j < CANDIDATES; j++) begin
      for (int s = 0; s < SETS; s++) begin
        total_low_q[j][s]   <= total_low_d[j][s];
        total_high_q[j][s]  <= total_high_d[j][s];
        total_spare_q[j][s] <= combine_q[j][s] & sum_spare_q[j][SETS-1-s];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Candidate row accumulators
  // ---------------------------------------------------------------------------

  // Controls of the accumulate stage are registered once per candidate from
  // the stage before, because a shared register fans out to 600 bits.
  logic [SETS-1:0] acc_enable;
  logic [SETS-1:0] clear;

  always_comb begin
    acc_enable = '0;
    clear      = '0;
    if (SETS == 1) begin
      acc_enable[0] = tag_q[8].valid;
      clear[0]      = tag_q[8].first0;
    end else begin
      acc_enable[0]        = tag_q[8].valid & (tag_q[8].left ? tag_q[8].group0 : ~tag_q[8].set);
      acc_enable[SETS - 1] = tag_q[8].valid & (tag_q[8].left ? tag_q[8].group1 : tag_q[8].set);
      clear[0]             = tag_q[8].first0;
      clear[SETS - 1]      = tag_q[8].first1;
    end
  end

  // The cost is held in three segments (bits 6:0, 13:7 and 18:14), each
  // with the carry out of the segment below still pending, so no stage
  // ripples more than eight bits. The entry stage resolves the carries.
  logic [6:0] acc_low_q    [SETS][CANDIDATES];
  logic [6:0] acc_mid_q    [SETS][CANDIDATES];
  logic [4:0] acc_high_q   [SETS][CANDIDATES];
  logic [1:0] acc_carry7_q [SETS][CANDIDATES];
  logic       acc_carry14_q[SETS][CANDIDATES];

  for (genvar s = 0; s < SETS; s++) begin : g_set
    logic acc_enable_q;
    logic acc_clk;

    always_ff @(posedge clk) begin
      if (rst) begin
        acc_enable_q <= 1'b0;
      end else begin
        acc_enable_q <= acc_enable[s];
      end
    end

    gpm_clock_gate u_gate (
      .clk         (clk),
      .enable      (acc_enable_q),
      .reset       (rst),
      .test_enable (test_enable),
      .gated_clk   (acc_clk)
    );

    // The clear flag is registered once per segment, because it gates every
    // bit of the adders below.
    for (genvar j = 0; j < CANDIDATES; j++) begin : g_candidate
      logic       clear_low_q;
      logic       clear_mid_q;
      logic       clear_high_q;
      logic [6:0] low_q;
      logic [6:0] mid_q;
      logic [4:0] high_q;
      logic [1:0] carry7_q;
      logic       carry14_q;

      logic [6:0] low_base;
      logic [4:0] high_base;
      logic       carry14_base;
      logic [8:0] low_sum;
      logic [7:0] mid_sum;

      always_ff @(posedge clk) begin
        clear_low_q  <= clear[s];
        clear_mid_q  <= clear[s];
        clear_high_q <= clear[s];
      end

      assign low_base     = clear_low_q ? 7'd0 : low_q;
      assign high_base    = clear_high_q ? 5'd0 : high_q;
      assign carry14_base = ~clear_high_q & carry14_q;

      assign low_sum = 9'(low_base) + 9'(total_low_q[j][s]) + 9'(total_spare_q[j][s]);

      // A clear selects the total after the adder, which keeps the clear
      // flag out of the carry chain of the middle segment.
      assign mid_sum = clear_mid_q ? 8'(total_high_q[j][s]) : 8'(mid_q) + 8'(total_high_q[j][s]) + 8'(carry7_q);

      always_ff @(posedge acc_clk) begin
        low_q     <= low_sum[6:0];
        carry7_q  <= low_sum[8:7];
        mid_q     <= mid_sum[6:0];
        carry14_q <= mid_sum[7];
        high_q    <= high_base + 5'(carry14_base);
      end

      assign acc_low_q[s][j]     = low_q;
      assign acc_mid_q[s][j]     = mid_q;
      assign acc_high_q[s][j]    = high_q;
      assign acc_carry7_q[s][j]  = carry7_q;
      assign acc_carry14_q[s][j] = carry14_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Row minimum
  // ---------------------------------------------------------------------------

  localparam int LEVELS = 5;
  localparam int ENTRY_BITS = COST_BITS + 1 + 5;

  // compare in two halves, which shortens the carry chain of the compare
  function automatic logic cost_less(input logic [COST_BITS:0] a, input logic [COST_BITS:0] b);
    logic high_less;
    logic high_equal;
    logic low_less;
    high_less  = a[COST_BITS:10] < b[COST_BITS:10];
    high_equal = a[COST_BITS:10] == b[COST_BITS:10];
    low_less   = a[9:0] < b[9:0];
    cost_less  = high_less | (high_equal & low_less);
  endfunction

  function automatic int level_size(int level);
    int size;
    size = CANDIDATES;
    for (int n = 0; n < level; n++) begin
      size = (size + 1) / 2;
    end
    return size;
  endfunction

  // row end, one cycle after the last accumulate
  logic              finish_valid_q;
  logic signed [4:0] finish_dy_q;
  logic              finish_final_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      finish_valid_q <= 1'b0;
    end else begin
      finish_valid_q <= tag_q[9].valid & (tag_q[9].last0 | tag_q[9].last1);
    end
  end

  always_ff @(posedge clk) begin
    finish_dy_q    <= tag_q[9].dy + 5'(tag_q[9].last1);
    finish_final_q <= tag_q[9].final_row;
  end

  // entry register of a finished row, with the pending carries resolved
  logic                 entry_valid_q;
  logic signed [4:0]    entry_dy_q;
  logic                 entry_final_q;
  logic [COST_BITS-1:0] entry_cost [CANDIDATES];
  logic                 entry_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid_q <= 1'b0;
    end else begin
      entry_valid_q <= finish_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    entry_dy_q    <= finish_dy_q;
    entry_final_q <= finish_final_q;
  end

  gpm_clock_gate u_gate_entry (
    .clk         (clk),
    .enable      (finish_valid_q),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (entry_clk)
  );

  for (genvar j = 0; j < CANDIDATES; j++) begin : g_entry
    logic                 set_q;
    logic                 set_mid_q;
    logic                 set_high_q;
    logic [6:0]           low;
    logic [6:0]           mid;
    logic [4:0]           high;
    logic [1:0]           carry7;
    logic                 carry14;
    logic [6:0]           mid_resolved;
    logic                 mid_carry;
    logic [4:0]           high_plain;
    logic [4:0]           high_carry;
    logic [COST_BITS-1:0] cost_q;

    // copies of the set select for every candidate, one for each segment
    always_ff @(posedge clk) begin
      set_q      <= (SETS == 2) & tag_q[9].last1;
      set_mid_q  <= (SETS == 2) & tag_q[9].last1;
      set_high_q <= (SETS == 2) & tag_q[9].last1;
    end

    assign low     = set_q ? acc_low_q[SETS - 1][j]          : acc_low_q[0][j];
    assign mid     = set_mid_q ? acc_mid_q[SETS - 1][j]      : acc_mid_q[0][j];
    assign carry7  = set_mid_q ? acc_carry7_q[SETS - 1][j]   : acc_carry7_q[0][j];
    assign high    = set_high_q ? acc_high_q[SETS - 1][j]    : acc_high_q[0][j];
    assign carry14 = set_high_q ? acc_carry14_q[SETS - 1][j] : acc_carry14_q[0][j];

    // Carry select on the top segment. The carry out of the middle one is
    // decoded from its ones, because the pending carry is at most 2.
    assign mid_resolved = 7'(mid) + 7'(carry7);
    assign mid_carry    = (&mid[6:1]) & (carry7[1] | (carry7[0] & mid[0]));
    assign high_plain   = high + 5'(carry14);
    assign high_carry   = high + 5'(carry14) + 5'd1;

    always_ff @(posedge entry_clk) begin
      cost_q <= {mid_carry ? high_carry : high_plain, mid_resolved, low};
    end

    assign entry_cost[j] = cost_q;
  end

  // entry: invalid flag, cost, candidate index
  logic [ENTRY_BITS-1:0] level_d [LEVELS+1][CANDIDATES];
  logic [LEVELS:0]       level_valid;
  logic signed [4:0]     level_dy    [LEVELS+1];
  logic [LEVELS:0]       level_final;

  always_comb begin
    for (int j = 0; j < CANDIDATES; j++) begin
      level_d[0][j] = {~dx_mask_q[j], entry_cost[j], 5'(j)};
    end
  end

  assign level_valid[0] = entry_valid_q;
  assign level_dy[0]    = entry_dy_q;
  assign level_final[0] = entry_final_q;

  for (genvar n = 1; n <= LEVELS; n++) begin : g_level
    localparam int SIZE = level_size(n);
    localparam int FROM = level_size(n - 1);

    logic [ENTRY_BITS-1:0] entry_q [SIZE];
    logic                  valid_q;
    logic signed [4:0]     dy_q;
    logic                  final_q;
    logic                  level_clk;

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= level_valid[n-1];
      end
    end

    gpm_clock_gate u_gate (
      .clk         (clk),
      .enable      (level_valid[n-1]),
      .reset       (rst),
      .test_enable (test_enable),
      .gated_clk   (level_clk)
    );

    // ties keep the lower index
    for (genvar i = 0; i < SIZE; i++) begin : g_pair
      if (2 * i + 1 < FROM) begin : g_compare
        logic [ENTRY_BITS-1:0] lower;
        logic [ENTRY_BITS-1:0] upper;

        assign lower = level_d[n-1][2*i];
        assign upper = level_d[n-1][2*i+1];

        always_ff @(posedge level_clk) begin
          entry_q[i] <= cost_less(upper[ENTRY_BITS-1:5], lower[ENTRY_BITS-1:5]) ? upper : lower;
        end
      end else begin : g_pass
        always_ff @(posedge level_clk) begin
          entry_q[i] <= level_d[n-1][2*i];
        end
      end
    end

    always_ff @(posedge level_clk) begin
      dy_q    <= level_dy[n-1];
      final_q <= level_final[n-1];
    end

    always_comb begin
      for (int i = 0; i < CANDIDATES; i++) begin
        level_d[n][i] = (i < SIZE) ? entry_q[i % SIZE] : '0;
      end
    end

    assign level_valid[n] = valid_q;
    assign level_dy[n]    = dy_q;
    assign level_final[n] = final_q;
  end

  // ---------------------------------------------------------------------------
  // Decision
  // ---------------------------------------------------------------------------

  logic [COST_BITS-1:0] zero_cost_q;
  logic [COST_BITS:0]   best_cost_q;
  logic [4:0]           best_index_q;
  logic signed [4:0]    best_row_q;
  logic                 have_best_q;

  logic [COST_BITS:0]   row_cost;
  logic [4:0]           row_index;
  logic                 row_better;
  logic                 decide_q;
  logic                 decided_q;
  logic                 zero_high_less_q;
  logic                 zero_high_equal_q;
  logic                 zero_low_less_q;
  logic                 zero_wins;

  assign row_cost   = level_d[LEVELS][0][ENTRY_BITS-1:5];
  assign row_index  = level_d[LEVELS][0][4:0];
  assign row_better = ~have_best_q | cost_less(row_cost, best_cost_q);

  // (0, 0) goes first, so it keeps a tie with the raster minimum. The best
  // cost is compared with it in halves in one cycle and decided in the next.
  assign zero_wins = ~(zero_high_less_q | (zero_high_equal_q & zero_low_less_q));

  always_ff @(posedge clk) begin
    if (entry_valid_q && entry_dy_q == 5'sd0) begin
      zero_cost_q <= entry_cost[8];
    end
  end

  always_ff @(posedge clk) begin
    if (phase_q == PHASE_IDLE && start) begin
      have_best_q <= 1'b0;
    end else if (level_valid[LEVELS]) begin
      have_best_q <= 1'b1;
      if (row_better) begin
        best_cost_q  <= row_cost;
        best_index_q <= row_index;
        best_row_q   <= level_dy[LEVELS];
      end
    end
  end

  // read data lines up with the tag pipeline
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!tag_q[3].valid || tag_q[3].left || tp_rd_data_valid);
      assert (!load_q[3].valid || tp_rd_data_valid);
      assert (!tag_q[4].valid || rd_data_valid);
    end
  end

  // the vector is set two cycles after the last row's compare
  always_ff @(posedge clk) begin
    if (rst) begin
      decide_q  <= 1'b0;
      decided_q <= 1'b0;
      done      <= 1'b0;
    end else begin
      decide_q  <= level_valid[LEVELS] & level_final[LEVELS];
      decided_q <= decide_q;
      done      <= (phase_q == PHASE_IDLE && start && !search_active) || decided_q;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_q) begin
      zero_high_less_q  <= best_cost_q[COST_BITS:10] < {1'b0, zero_cost_q[COST_BITS-1:10]};
      zero_high_equal_q <= best_cost_q[COST_BITS:10] == {1'b0, zero_cost_q[COST_BITS-1:10]};
      zero_low_less_q   <= best_cost_q[9:0] < zero_cost_q[9:0];
    end
  end

  always_ff @(posedge clk) begin
    if (phase_q == PHASE_IDLE && start && !search_active) begin
      best_dx <= 5'sd0;
      best_dy <= 5'sd0;
    end else if (decided_q) begin
      if (zero_wins) begin
        best_dx <= 5'sd0;
        best_dy <= 5'sd0;
      end else begin
        best_dx <= signed'(best_index_q) - 5'sd8;
        best_dy <= best_row_q;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reachability checks
  // ---------------------------------------------------------------------------

  // The search reads range_q eight cycles or more after its start, and the
  // control holds the unit's range until the search ends.
  always_ff @(posedge clk) begin
    if (!rst && phase_q != PHASE_IDLE) begin
      assert (range_q == 5'(unit.search_range))
        else $error("search range changed during a search");
    end
  end

  // The left template of a unit 8 high is one block, which every load
  // writes into one buffer or the other, so the buffers agree word for word
  // and the sweep parity cannot change a cost.
  logic [3:0] buffer_loaded_q [2];

  always_ff @(posedge clk) begin
    if (rst || (phase_q == PHASE_IDLE && start)) begin
      buffer_loaded_q[0] <= 4'd0;
      buffer_loaded_q[1] <= 4'd0;
    end else if (load_q[3].valid) begin
      buffer_loaded_q[load_q[3].buffer][load_q[3].line] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && load_q[3].valid && height_code_q == 2'd0 && buffer_loaded_q[~load_q[3].buffer][load_q[3].line]) begin
      assert (tp_rd_data == column_q[~load_q[3].buffer][load_q[3].line])
        else $error("left template buffers of a unit 8 high differ on line %0d", load_q[3].line);
    end
  end

endmodule
