// ============================================================================
// gpm_control.sv : unit sequencing and resource ownership
// ============================================================================

module gpm_control
  import gpm_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // unit queue
  input  logic               unit_valid,
  output logic               unit_ready,
  input  unit_t              unit,

  // neighbor lines and intra side
  output logic               load_valid,
  output unit_t              load_unit,
  input  logic               load_ready,
  input  logic               template_done,

  // weight generator
  output logic               weight_start,
  output unit_t              weight_unit,
  output logic               weight_slot,
  input  logic               weight_done,

  // window status
  input  logic [1:0]         win_complete,
  output logic [1:0]         win_in_use,
  output logic               release_valid,
  output logic               release_window,

  // search and interpolation
  output unit_t              exec_unit,
  output logic               exec_slot,
  output logic               search_start,
  input  logic               search_done,
  input  logic signed [4:0]  search_dx,
  input  logic signed [4:0]  search_dy,
  output logic               interp_start,
  output logic signed [4:0]  interp_dx,
  output logic signed [4:0]  interp_dy,
  input  logic               interp_done,
  input  logic [9:0]         interp_words,

  // blend
  output logic               blend_start,
  output unit_t              blend_unit,
  output logic               blend_slot,
  output logic [9:0]         blend_words,
  input  logic               blend_done,

  // window read port routing
  input  logic               search_rd_valid,
  input  logic               search_rd_window,
  input  logic [1:0]         search_rd_comp,
  input  logic [6:0]         search_rd_row,
  input  logic [6:0]         search_rd_col,
  output logic               search_rd_data_valid,
  input  logic               interp_rd_valid,
  input  logic               interp_rd_window,
  input  logic [1:0]         interp_rd_comp,
  input  logic [6:0]         interp_rd_row,
  input  logic [6:0]         interp_rd_col,
  output logic               interp_rd_data_valid,
  output logic               win_rd_valid,
  output logic               win_rd_window,
  output logic [1:0]         win_rd_comp,
  output logic [6:0]         win_rd_row,
  output logic [6:0]         win_rd_col,
  input  logic               win_rd_data_valid
);

  // ---------------------------------------------------------------------------
  // Unit contexts, one per slot
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    EXEC_IDLE,
    EXEC_SEARCH,
    EXEC_INTERP
  } exec_state_t;

  unit_t       context_unit_q [2];
  logic [1:0]  context_search_q;
  logic [1:0]  context_valid_q;
  logic [1:0]  weight_started_q;
  logic [1:0]  mask_done_q;
  logic [1:0]  loaded_q;
  logic [1:0]  load_settled_q;
  logic [1:0]  searched_q;
  logic [1:0]  interp_started_q;
  logic [1:0]  interp_finished_q;

  logic        alloc_slot_q;
  logic        weight_pointer_q;
  logic        load_pointer_q;
  logic        exec_pointer_q;
  logic        blend_pointer_q;

  logic        weight_busy_q;
  logic        blend_busy_q;
  logic [1:0]  load_lock_q;
  logic [1:0]  release_guard_q;
  exec_state_t exec_state_q;
  logic        interp_settled_q;

  // ---------------------------------------------------------------------------
  // Step conditions
  // ---------------------------------------------------------------------------

  logic  alloc_go;
  logic  weight_go;
  logic  load_go;
  logic  exec_go;
  logic  blend_go;
  logic  search_needed;
  unit_t exec_candidate;
  logic  previous_searched;

  assign unit_ready = ~context_valid_q[alloc_slot_q];
  assign alloc_go   = unit_valid & unit_ready;

  assign weight_go = context_valid_q[weight_pointer_q]
                   & ~weight_started_q[weight_pointer_q]
                   & ~weight_busy_q;

  // the neighbor lines hold one template, so a load waits for the older search
  assign previous_searched = ~context_valid_q[~load_pointer_q] | searched_q[~load_pointer_q];

  assign load_go = context_valid_q[load_pointer_q]
                 & ~loaded_q[load_pointer_q]
                 & load_ready
                 & previous_searched
                 & (load_lock_q == 2'd0);

  assign exec_candidate = context_unit_q[exec_pointer_q];
  assign search_needed  = context_search_q[exec_pointer_q];

  assign exec_go = (exec_state_q == EXEC_IDLE)
                 & context_valid_q[exec_pointer_q]
                 & load_settled_q[exec_pointer_q]
                 & ~interp_started_q[exec_pointer_q]
                 & win_complete[exec_candidate.window]
                 & ~release_valid
                 & (release_guard_q == 2'd0)
                 & (template_done | ~search_needed);

  assign blend_go = context_valid_q[blend_pointer_q]
                  & mask_done_q[blend_pointer_q]
                  & interp_started_q[blend_pointer_q]
                  & ~blend_busy_q;

  // ---------------------------------------------------------------------------
  // Allocation and release of contexts
  // ---------------------------------------------------------------------------

  // a search runs only with a range and some template
  always_ff @(posedge clk) begin
    if (alloc_go) begin
      context_unit_q[alloc_slot_q]   <= unit;
      context_search_q[alloc_slot_q] <= unit.search_enable & (unit.search_range != 4'd0) & (unit.above_avail | unit.left_avail);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_slot_q    <= 1'b0;
      context_valid_q <= 2'b00;
    end else begin
      if (alloc_go) begin
        alloc_slot_q <= ~alloc_slot_q;
      end
      for (int s = 0; s < 2; s++) begin
        if (alloc_go && alloc_slot_q == s[0]) begin
          context_valid_q[s] <= 1'b1;
        end else if (blend_done && blend_pointer_q == s[0]) begin
          context_valid_q[s] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Weight masks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      weight_start     <= 1'b0;
      weight_pointer_q <= 1'b0;
      weight_busy_q    <= 1'b0;
      weight_started_q <= 2'b00;
      mask_done_q      <= 2'b00;
    end else begin
      weight_start <= weight_go;
      if (weight_go) begin
        weight_pointer_q <= ~weight_pointer_q;
      end
      if (weight_go) begin
        weight_busy_q <= 1'b1;
      end else if (weight_done) begin
        weight_busy_q <= 1'b0;
      end
      for (int s = 0; s < 2; s++) begin
        if (alloc_go && alloc_slot_q == s[0]) begin
          weight_started_q[s] <= 1'b0;
          mask_done_q[s]      <= 1'b0;
        end else begin
          if (weight_go && weight_pointer_q == s[0]) begin
            weight_started_q[s] <= 1'b1;
          end
          if (weight_done && weight_slot == s[0]) begin
            mask_done_q[s] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (weight_go) begin
      weight_unit <= context_unit_q[weight_pointer_q];
      weight_slot <= weight_pointer_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Neighbor and intra load
  // ---------------------------------------------------------------------------

  // status of a newly loaded unit lags the load pulse, and later steps wait for it
  always_ff @(posedge clk) begin
    if (rst) begin
      load_valid     <= 1'b0;
      load_pointer_q <= 1'b0;
      load_lock_q    <= 2'd0;
      loaded_q       <= 2'b00;
      load_settled_q <= 2'b00;
    end else begin
      load_valid <= load_go;
      if (load_go) begin
        load_pointer_q <= ~load_pointer_q;
      end
      if (load_go) begin
        load_lock_q <= 2'd3;
      end else if (load_lock_q != 2'd0) begin
        load_lock_q <= load_lock_q - 2'd1;
      end
      for (int s = 0; s < 2; s++) begin
        if (alloc_go && alloc_slot_q == s[0]) begin
          loaded_q[s]       <= 1'b0;
          load_settled_q[s] <= 1'b0;
        end else begin
          if (load_go && load_pointer_q == s[0]) begin
            loaded_q[s] <= 1'b1;
          end
          if (loaded_q[s] && load_lock_q == 2'd1) begin
            load_settled_q[s] <= 1'b1;
          end
        end
      end
    end
  end

  // The neighbor and intra units take the unit only with the load pulse, so
  // it follows the pointer without an enable.
  always_ff @(posedge clk) begin
    load_unit <= context_unit_q[load_pointer_q];
  end

  // ---------------------------------------------------------------------------
  // Search and interpolation
  // ---------------------------------------------------------------------------

  // the window status lags a release, so the next start waits two cycles

  logic window_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      exec_state_q      <= EXEC_IDLE;
      exec_pointer_q    <= 1'b0;
      search_start      <= 1'b0;
      interp_start      <= 1'b0;
      interp_settled_q  <= 1'b0;
      searched_q        <= 2'b00;
      interp_started_q  <= 2'b00;
      interp_finished_q <= 2'b00;
      release_valid     <= 1'b0;
      release_guard_q   <= 2'd0;
      win_in_use        <= 2'b00;
    end else begin
      search_start  <= 1'b0;
      interp_start  <= 1'b0;
      release_valid <= 1'b0;
      if (release_valid) begin
        release_guard_q <= 2'd2;
      end else if (release_guard_q != 2'd0) begin
        release_guard_q <= release_guard_q - 2'd1;
      end
      interp_settled_q <= (exec_state_q == EXEC_INTERP) & ~interp_start & ~interp_done;

      case (exec_state_q)
        EXEC_IDLE: begin
          if (exec_go) begin
            win_in_use[exec_candidate.window] <= 1'b1;
            if (search_needed) begin
              exec_state_q <= EXEC_SEARCH;
              search_start <= 1'b1;
            end else begin
              exec_state_q                     <= EXEC_INTERP;
              interp_start                     <= 1'b1;
              searched_q[exec_pointer_q]       <= 1'b1;
              interp_started_q[exec_pointer_q] <= 1'b1;
            end
          end
        end
        EXEC_SEARCH: begin
          if (search_done) begin
            exec_state_q                     <= EXEC_INTERP;
            interp_start                     <= 1'b1;
            searched_q[exec_pointer_q]       <= 1'b1;
            interp_started_q[exec_pointer_q] <= 1'b1;
          end
        end
        EXEC_INTERP: begin
          if (interp_done) begin
            exec_state_q                      <= EXEC_IDLE;
            exec_pointer_q                    <= ~exec_pointer_q;
            interp_finished_q[exec_pointer_q] <= 1'b1;
            release_valid                     <= 1'b1;
            win_in_use[window_q]              <= 1'b0;
          end
        end
        default: begin
          exec_state_q <= EXEC_IDLE;
        end
      endcase

      for (int s = 0; s < 2; s++) begin
        if (alloc_go && alloc_slot_q == s[0]) begin
          searched_q[s]        <= 1'b0;
          interp_started_q[s]  <= 1'b0;
          interp_finished_q[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (exec_go) begin
      exec_unit <= exec_candidate;
      exec_slot <= exec_pointer_q;
      window_q  <= exec_candidate.window;
    end
  end

  always_ff @(posedge clk) begin
    if (exec_go) begin
      interp_dx <= 5'sd0;
      interp_dy <= 5'sd0;
    end else if (exec_state_q == EXEC_SEARCH && search_done) begin
      interp_dx <= search_dx;
      interp_dy <= search_dy;
    end
  end

  assign release_window = window_q;

  // ---------------------------------------------------------------------------
  // Window read port routing
  // ---------------------------------------------------------------------------

  // search and interpolation never overlap, and a register selects the owner
  logic route_interp_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      route_interp_q <= 1'b0;
    end else if (search_start) begin
      route_interp_q <= 1'b0;
    end else if (interp_start) begin
      route_interp_q <= 1'b1;
    end
  end

  assign win_rd_valid         = route_interp_q ? interp_rd_valid  : search_rd_valid;
  assign win_rd_window        = route_interp_q ? interp_rd_window : search_rd_window;
  assign win_rd_comp          = route_interp_q ? interp_rd_comp   : search_rd_comp;
  assign win_rd_row           = route_interp_q ? interp_rd_row    : search_rd_row;
  assign win_rd_col           = route_interp_q ? interp_rd_col    : search_rd_col;
  assign search_rd_data_valid = win_rd_data_valid & ~route_interp_q;
  assign interp_rd_data_valid = win_rd_data_valid & route_interp_q;

  // ---------------------------------------------------------------------------
  // Blend
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      blend_start     <= 1'b0;
      blend_pointer_q <= 1'b0;
      blend_busy_q    <= 1'b0;
    end else begin
      blend_start <= blend_go;
      if (blend_go) begin
        blend_busy_q <= 1'b1;
      end else if (blend_done) begin
        blend_busy_q    <= 1'b0;
        blend_pointer_q <= ~blend_pointer_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (blend_go) begin
      blend_unit <= context_unit_q[blend_pointer_q];
      blend_slot <= blend_pointer_q;
    end
  end

  // words of the blended slot, all of them once its interpolation is over
  always_ff @(posedge clk) begin
    if (rst) begin
      blend_words <= 10'd0;
    end else if (interp_finished_q[blend_pointer_q]) begin
      blend_words <= 10'd1023;
    end else if (interp_settled_q && exec_slot == blend_pointer_q) begin
      blend_words <= interp_words;
    end else begin
      blend_words <= 10'd0;
    end
  end

endmodule
