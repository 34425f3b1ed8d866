// ============================================================================
// gpm_blender_tb.sv : self-checking top-level testbench of gpm_blender
// ============================================================================

`timescale 1ns/1ps

module gpm_blender_tb;

  // ---------------------------------------------------------------- limits
  localparam int LANES          = 8;
  localparam int DESC_MAX       = 1024;
  localparam int REFW_MAX       = 131072;
  localparam int RECON_MAX      = 8192;
  localparam int PRED_MAX       = 32768;
  localparam int UNIT_MAX       = 256;
  localparam int SEARCH_PATH    = (LANES == 8) ? 8 : 4;
  localparam int FIRST_BEAT     = (LANES == 8) ? 55 : 64;
  localparam int LEFTOVER_BEATS = 64;
  localparam int WINDOW_BEATS   = 1152;
  localparam int RETURN_DELAY   = 16;
  localparam int LATE_BOUND     = 17;
  localparam int CU64_BOUND     = 2400;
  localparam int IDLE_LIMIT     = 20000;
  localparam int LATE_IDLE      = 256;
  localparam int LATE_SETTLE    = 1024;
  localparam int DRAIN_CYCLES   = 256;
  localparam int SHOW_LIMIT     = 8;
  localparam int ERROR_LIMIT    = 24;

  // ---------------------------------------------------------------- ports
  logic         clk;
  logic         rst_n;
  logic         desc_valid;
  logic         desc_ready;
  logic [63:0]  desc_data;
  logic         refw_valid;
  logic         refw_ready;
  logic [127:0] refw_data;
  logic         recon_valid;
  logic         recon_ready;
  logic [79:0]  recon_data;
  logic         pred_valid;
  logic         pred_ready;
  logic [79:0]  pred_data;
  logic [15:0]  scan_out;

  gpm_blender dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_data   (desc_data),
    .refw_valid  (refw_valid),
    .refw_ready  (refw_ready),
    .refw_data   (refw_data),
    .recon_valid (recon_valid),
    .recon_ready (recon_ready),
    .recon_data  (recon_data),
    .pred_valid  (pred_valid),
    .pred_ready  (pred_ready),
    .pred_data   (pred_data),
    .scan_en     (1'b0),
    .scan_in     (16'h0000),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------- clock
  // The main loop toggles the clock itself, so that each cycle resumes one
  // process instead of a clock process and a loop waiting on its edge.
  real period_ns;
  real half_ns;
  int  cycle;

  // ---------------------------------------------------------------- case tables
  logic [63:0]  desc_mem  [DESC_MAX];
  logic [127:0] refw_mem  [REFW_MAX];
  logic [79:0]  recon_mem [RECON_MAX];
  logic [79:0]  pred_mem  [PRED_MAX];

  int desc_count;
  int refw_count;
  int recon_count;
  int pred_count;
  int unit_count;

  int desc_unit   [DESC_MAX];
  int refw_owner  [REFW_MAX];
  int recon_owner [RECON_MAX];
  int pred_owner  [PRED_MAX];
  int recon_edge  [RECON_MAX];

  // ---------------------------------------------------------------- unit tables
  int unit_desc        [UNIT_MAX];
  int unit_width       [UNIT_MAX];
  int unit_height      [UNIT_MAX];
  int unit_window      [UNIT_MAX];
  int unit_mode        [UNIT_MAX];
  int unit_template    [UNIT_MAX];
  int unit_left        [UNIT_MAX];
  int unit_range       [UNIT_MAX];
  int unit_search      [UNIT_MAX];
  int unit_luma_beats  [UNIT_MAX];
  int unit_chroma      [UNIT_MAX];
  int unit_far_beat    [UNIT_MAX];
  int unit_recon_start [UNIT_MAX];
  int unit_recon_beats [UNIT_MAX];
  int unit_pred_start  [UNIT_MAX];
  int unit_pred_beats  [UNIT_MAX];
  int unit_refw_start  [UNIT_MAX];
  int unit_refw_end    [UNIT_MAX];
  int unit_refw_first  [UNIT_MAX];
  int unit_dx          [UNIT_MAX];
  int unit_dy          [UNIT_MAX];

  // per-segment timing, edges or -1
  int desc_edge       [UNIT_MAX];
  int window_edge     [UNIT_MAX];
  int first_pred_edge [UNIT_MAX];
  int last_pred_edge  [UNIT_MAX];
  int refw_hold       [UNIT_MAX];

  // first-beat delay without and with the search
  int delay_plain  [UNIT_MAX];
  int delay_search [UNIT_MAX];
  int plain_end;

  // late-return plan
  int late_beat     [UNIT_MAX];
  int late_kind     [UNIT_MAX];
  bit late_released [UNIT_MAX];

  // ---------------------------------------------------------------- stream schedules
  logic [63:0] desc_sched      [DESC_MAX + 1];
  int          desc_sched_unit [DESC_MAX + 1];
  int          desc_len;
  int          desc_pos;

  int          refw_sched      [REFW_MAX + LEFTOVER_BEATS];
  bit          refw_leftover   [REFW_MAX + LEFTOVER_BEATS];
  int          refw_len;
  int          refw_pos;

  int          recon_pos;
  int          pred_pos;

  // ---------------------------------------------------------------- run state
  string test_name;
  string case_name;
  int    seed;
  int    max_cycles;

  bit    serial_mode;
  bit    windows_mode;
  bit    late_mode;
  bit    reset_mode;
  bit    search_mode;
  int    stall_pct [4];
  int    stall_left [4];
  logic [31:0] rng;

  int    segment;
  int    seg_first;
  bit    seg_check;
  bit    seg_search_off;
  int    last_progress;

  bit    reset_active;
  bit    reset_initial;
  bit    reset_to_zero;
  bit    reset_leftover;
  int    reset_e0;
  int    reset_count;
  int    trigger;
  bit    checks_on;

  bit    draining;
  int    drain_start;
  bit    finished;
  bit    abort;

  int    errors;
  int    mismatches;
  int    beats_checked;

  int    late_unit;
  int    late_edge;
  int    late_measured [3];

  // sampled handshakes for the coming edge
  bit          take_desc;
  bit          take_refw;
  bit          take_recon;
  bit          take_pred;
  logic [79:0] sampled_pred;
  bit          pred_waiting;
  logic [79:0] pred_held;

  // ---------------------------------------------------------------- functions
  function automatic int min_int(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int max_int(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int ceil8(int n);
    return (n + 7) / 8;
  endfunction

  function automatic logic [31:0] next_random();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic bit stalled(int port);
    int draw;
    if (stall_pct[port] == 0) return 1'b0;
    if (stall_left[port] > 0) begin
      stall_left[port] = stall_left[port] - 1;
      return 1'b1;
    end
    draw = int'(next_random() % 1000);
    if (draw < 4) begin
      stall_left[port] = 16 + int'(next_random() % 160);
      return 1'b1;
    end
    return int'(next_random() % 100) < stall_pct[port];
  endfunction

  function automatic string edge_name(int rel);
    if (rel < 4) return $sformatf("E%0d", rel);
    return $sformatf("F%0d", rel - 4);
  endfunction

  function automatic string late_name(int kind);
    if (kind == 0) return "luma";
    if (kind == 1) return "chroma";
    return "planar far side";
  endfunction

  // search time S from its start to its decision
  function automatic int search_bound(int u);
    int extra;
    if (!unit_search[u]) return 0;
    extra = (unit_left[u] && LANES == 8) ? unit_range[u] + unit_height[u] / 2 : 0;
    return (2 * unit_range[u] + 1) * unit_template[u] / SEARCH_PATH + 20 + 4 * unit_left[u] + extra;
  endfunction

  // first beat after the descriptor, unless the weight mask takes longer
  function automatic int first_beat_bound(int u);
    int bound;
    bound = unit_template[u] / 8 + search_bound(u) + FIRST_BEAT;
    if (LANES == 8) bound = max_int(bound, unit_width[u] * unit_height[u] / 16 + 32);
    return bound;
  endfunction

  // recon index of the last beat of the component that pred beat b of unit u shows
  function automatic int component_end(int u, int b);
    int luma_pred;
    int chroma_pred;
    luma_pred   = unit_width[u] * unit_height[u] / 8;
    chroma_pred = luma_pred / 4;
    if (b < luma_pred) return unit_recon_start[u] + unit_luma_beats[u] - 1;
    if (b < luma_pred + chroma_pred) return unit_recon_start[u] + unit_luma_beats[u] + unit_chroma[u] - 1;
    return unit_recon_start[u] + unit_recon_beats[u] - 1;
  endfunction

  // component, column and row of sample k of pred beat b of unit u
  function automatic string sample_place(int u, int b, int k);
    int luma_pred;
    int chroma_pred;
    int chroma_beat;
    int strip;
    luma_pred   = unit_width[u] * unit_height[u] / 8;
    chroma_pred = luma_pred / 4;
    if (b < luma_pred) begin
      strip = b / unit_height[u];
      return $sformatf("Y (%0d, %0d)", 8 * strip + k, b % unit_height[u]);
    end
    chroma_beat = (b - luma_pred) % chroma_pred;
    if (unit_width[u] == 8)
      return $sformatf("%s (%0d, %0d)", (b < luma_pred + chroma_pred) ? "Cb" : "Cr", k % 4, 2 * chroma_beat + k / 4);
    strip = chroma_beat / (unit_height[u] / 2);
    return $sformatf("%s (%0d, %0d)", (b < luma_pred + chroma_pred) ? "Cb" : "Cr", 8 * strip + k,
                     chroma_beat % (unit_height[u] / 2));
  endfunction

  task automatic fail(string message);
    errors = errors + 1;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) abort = 1'b1;
  endtask

  task automatic stop(string message);
    errors = errors + 1;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    abort = 1'b1;
  endtask

  // ---------------------------------------------------------------- case loading
  // Each step stops the run at the first fault, so later steps see a sound case.
  task automatic read_counts(string dir);
    int fd;
    int code;

    fd = $fopen({dir, "meta.txt"}, "r");
    if (fd == 0) begin
      stop({"cannot open ", dir, "meta.txt"});
      return;
    end
    code = $fscanf(fd, " units %d desc %d refw %d recon %d pred %d", unit_count, desc_count, refw_count,
                   recon_count, pred_count);
    $fclose(fd);
    if (code != 5) stop({"cannot parse ", dir, "meta.txt"});
    else if (unit_count < 1 || unit_count > UNIT_MAX || desc_count < 1 || desc_count > DESC_MAX
             || refw_count < 1 || refw_count > REFW_MAX || recon_count < 0 || recon_count > RECON_MAX
             || pred_count < 1 || pred_count > PRED_MAX)
      stop($sformatf("case counts out of range: units %0d desc %0d refw %0d recon %0d pred %0d", unit_count,
                     desc_count, refw_count, recon_count, pred_count));
  endtask

  task automatic decode_units();
    int          u;
    int          range;
    int          enable;
    int          above;
    int          left;
    int          above_right;
    int          below_left;
    logic [63:0] d;

    u      = 0;
    range  = 8;
    enable = 1;
    for (int i = 0; i < desc_count && u <= unit_count; i++) begin
      d            = desc_mem[i];
      desc_unit[i] = -1;

      // configuration in force
      if (d[1:0] == 2'd1) begin
        range  = (d[5:2] > 4'd8) ? 8 : int'(d[5:2]);
        enable = int'(d[6]);
      end
      if (d[1:0] != 2'd0 || u == unit_count) begin
        if (d[1:0] == 2'd0) u++;
        continue;
      end

      // effective fields
      desc_unit[i]   = u;
      unit_desc[u]   = i;
      unit_width[u]  = 8 << d[3:2];
      unit_height[u] = 8 << d[5:4];
      unit_window[u] = int'(d[33]);
      unit_mode[u]   = (d[22:16] > 7'd66) ? 0 : int'(d[22:16]);
      above          = int'(d[34]);
      left           = int'(d[35]);
      above_right    = above ? min_int(int'(d[40:36]), unit_width[u] / 4) : 0;
      below_left     = left ? min_int(int'(d[45:41]), unit_height[u] / 4) : 0;

      // luma return groups
      unit_luma_beats[u] = 0;
      if (above) unit_luma_beats[u] += 4 * (unit_width[u] / 8);
      if (left) unit_luma_beats[u] += 4 * (unit_height[u] / 8);
      if (above && left) unit_luma_beats[u] += 1;
      unit_far_beat[u] = -1;
      if (above_right > 0) begin
        unit_far_beat[u] = unit_luma_beats[u];
        unit_luma_beats[u] += ceil8(4 * above_right);
      end
      if (below_left > 0) begin
        if (unit_far_beat[u] < 0) unit_far_beat[u] = unit_luma_beats[u];
        unit_luma_beats[u] += ceil8(4 * below_left);
      end
      if (unit_far_beat[u] < 0) unit_far_beat[u] = unit_luma_beats[u] - 1;

      // chroma return groups, per component
      unit_chroma[u] = 0;
      if (above) unit_chroma[u] += ceil8(unit_width[u] / 2);
      if (left) unit_chroma[u] += ceil8(unit_height[u] / 2);
      if (above && left) unit_chroma[u] += 1;
      if (above_right > 0) unit_chroma[u] += ceil8(2 * above_right);
      if (below_left > 0) unit_chroma[u] += ceil8(2 * below_left);

      unit_recon_beats[u] = unit_luma_beats[u] + 2 * unit_chroma[u];
      unit_pred_beats[u]  = 3 * unit_width[u] * unit_height[u] / 16;
      unit_template[u]    = (above ? 4 * unit_width[u] : 0) + (left ? 4 * unit_height[u] : 0);
      unit_left[u]        = left;
      unit_range[u]       = range;
      unit_search[u]      = (enable && range > 0 && unit_template[u] > 0) ? 1 : 0;
      u++;
    end
    if (u != unit_count) stop($sformatf("desc.hex holds %0d units, meta.txt lists %0d", u, unit_count));
  endtask

  task automatic read_unit_list(string dir);
    int fd;
    int code;
    int number;
    int width;
    int height;
    int dx;
    int dy;
    int recon_beats;
    int pred_beats;
    int window;

    fd = $fopen({dir, "units.txt"}, "r");
    if (fd == 0) begin
      stop({"cannot open ", dir, "units.txt"});
      return;
    end
    for (int i = 0; i < unit_count && !abort; i++) begin
      code = $fscanf(fd, " unit %d w %d h %d dx %d dy %d recon %d pred %d window %d", number, width, height, dx,
                     dy, recon_beats, pred_beats, window);
      if (code != 8) stop($sformatf("cannot parse line %0d of units.txt", i + 1));
      else if (number != i || width != unit_width[i] || height != unit_height[i]
               || recon_beats != unit_recon_beats[i] || pred_beats != unit_pred_beats[i]
               || window != unit_window[i])
        stop($sformatf("units.txt line %0d (%0dx%0d, recon %0d, pred %0d, window %0d) disagrees with descriptor %0d (%0dx%0d, recon %0d, pred %0d, window %0d)",
                       i + 1, width, height, recon_beats, pred_beats, window, unit_desc[i], unit_width[i],
                       unit_height[i], unit_recon_beats[i], unit_pred_beats[i], unit_window[i]));
      unit_dx[i] = dx;
      unit_dy[i] = dy;
    end
    $fclose(fd);
  endtask

  task automatic map_streams();
    int recon_total;
    int pred_total;

    recon_total = 0;
    pred_total  = 0;
    for (int u = 0; u < unit_count; u++) begin
      unit_recon_start[u] = recon_total;
      unit_pred_start[u]  = pred_total;
      recon_total += unit_recon_beats[u];
      pred_total  += unit_pred_beats[u];
    end
    if (recon_total != recon_count) begin
      stop($sformatf("units need %0d return beats, recon.hex holds %0d", recon_total, recon_count));
      return;
    end
    if (pred_total != pred_count) begin
      stop($sformatf("units need %0d prediction beats, pred.hex holds %0d", pred_total, pred_count));
      return;
    end
    for (int u = 0; u < unit_count; u++) begin
      for (int j = 0; j < unit_recon_beats[u]; j++) recon_owner[unit_recon_start[u] + j] = u;
      for (int j = 0; j < unit_pred_beats[u]; j++) pred_owner[unit_pred_start[u] + j] = u;
    end
  endtask

  // The k-th completed window write belongs to unit k.
  task automatic map_windows();
    int writes;
    int open_start;

    writes     = 0;
    open_start = -1;
    for (int i = 0; i < refw_count && !abort; i++) begin
      refw_owner[i] = -1;
      if (refw_mem[i][121]) open_start = i;
      if (open_start >= 0 && i - open_start == WINDOW_BEATS - 1) begin
        if (writes >= unit_count)
          stop("refw.hex completes more windows than there are units");
        else if (int'(refw_mem[open_start][120]) != unit_window[writes])
          stop($sformatf("window write %0d selects window %0d, unit %0d reads window %0d", writes,
                         refw_mem[open_start][120], writes, unit_window[writes]));
        else begin
          unit_refw_start[writes] = open_start;
          unit_refw_end[writes]   = i + 1;
        end
        writes++;
        open_start = -1;
      end
    end
    if (abort) return;
    if (writes != unit_count) begin
      stop($sformatf("refw.hex completes %0d windows for %0d units", writes, unit_count));
      return;
    end
    for (int u = 0; u < unit_count; u++) begin
      unit_refw_first[u] = (u == 0) ? 0 : unit_refw_end[u - 1];
      for (int j = unit_refw_first[u]; j < unit_refw_end[u]; j++) refw_owner[j] = u;
    end
  endtask

  task automatic load_case();
    string dir;

    dir = {"tests/cases/", case_name, "/"};
    read_counts(dir);
    if (abort) return;

    $readmemh({dir, "desc.hex"}, desc_mem, 0, desc_count - 1);
    $readmemh({dir, "refw.hex"}, refw_mem, 0, refw_count - 1);
    if (recon_count > 0) $readmemh({dir, "recon.hex"}, recon_mem, 0, recon_count - 1);
    $readmemh({dir, "pred.hex"}, pred_mem, 0, pred_count - 1);

    decode_units();
    if (!abort) read_unit_list(dir);
    if (!abort) map_streams();
    if (!abort) map_windows();
    if (!abort)
      $display("case %s: %0d units, %0d packets, %0d window beats, %0d return beats, %0d prediction beats",
               case_name, unit_count, desc_count, refw_count, recon_count, pred_count);
  endtask

  // ---------------------------------------------------------------- late-return plan
  task automatic plan_late();
    int  next_kind;
    bit  seen [3];
    next_kind = 0;
    seen[0]   = 1'b0;
    seen[1]   = 1'b0;
    seen[2]   = 1'b0;
    for (int u = 0; u < unit_count; u++) begin
      late_beat[u] = -1;
      late_kind[u] = -1;
      if (unit_recon_beats[u] == 0) continue;
      if (unit_mode[u] == 0) begin
        late_kind[u] = 2;
        late_beat[u] = unit_recon_start[u] + unit_far_beat[u];
      end else if (next_kind == 0) begin
        late_kind[u] = 0;
        late_beat[u] = unit_recon_start[u] + unit_luma_beats[u] - 1;
        next_kind    = 1;
      end else begin
        late_kind[u] = 1;
        late_beat[u] = unit_recon_start[u] + unit_recon_beats[u] - 1;
        next_kind    = 0;
      end
      seen[late_kind[u]] = 1'b1;
    end
    if (!seen[0] || !seen[1] || !seen[2])
      fail("late case needs a non-planar unit for a luma and for a chroma beat and a planar unit with neighbors");
  endtask

  // ---------------------------------------------------------------- segments
  // A segment replays the case from unit first with every stream restarted.
  task automatic start_segment(int first, int leftover_from);
    int          start;
    int          config_index;
    logic [63:0] word;

    seg_first      = first;
    seg_search_off = search_mode && segment == 0;
    seg_check      = !seg_search_off;

    // descriptors, with the configuration in force re-sent
    start        = (first == 0) ? 0 : unit_desc[first - 1] + 1;
    config_index = -1;
    for (int i = 0; i < start; i++)
      if (desc_mem[i][1:0] == 2'd1) config_index = i;
    desc_len = 0;
    if (seg_search_off) begin
      word = (config_index >= 0) ? desc_mem[config_index] : 64'h21;
      word[6] = 1'b0;
      desc_sched[0]      = word;
      desc_sched_unit[0] = -1;
      desc_len           = 1;
    end else if (config_index >= 0) begin
      desc_sched[0]      = desc_mem[config_index];
      desc_sched_unit[0] = -1;
      desc_len           = 1;
    end
    for (int i = start; i < desc_count; i++) begin
      word = desc_mem[i];
      if (seg_search_off && word[1:0] == 2'd1) word[6] = 1'b0;
      desc_sched[desc_len]      = word;
      desc_sched_unit[desc_len] = desc_unit[i];
      desc_len++;
    end
    desc_pos = 0;

    // window beats, leftovers of a cut write first
    refw_len = 0;
    if (leftover_from >= 0) begin
      for (int i = leftover_from; i < leftover_from + LEFTOVER_BEATS && i < unit_refw_end[refw_owner[leftover_from]]; i++) begin
        refw_sched[refw_len]    = i;
        refw_leftover[refw_len] = 1'b1;
        refw_len++;
      end
    end
    for (int i = unit_refw_first[first]; i < refw_count; i++) begin
      refw_sched[refw_len]    = i;
      refw_leftover[refw_len] = 1'b0;
      refw_len++;
    end
    refw_pos = 0;

    recon_pos = unit_recon_start[first];
    pred_pos  = unit_pred_start[first];

    for (int u = 0; u < unit_count; u++) begin
      desc_edge[u]       = -1;
      window_edge[u]     = -1;
      first_pred_edge[u] = -1;
      last_pred_edge[u]  = -1;
      late_released[u]   = 1'b0;
      refw_hold[u]       = RETURN_DELAY + int'(next_random() % 800);
    end
    late_unit     = -1;
    last_progress = cycle;

    desc_valid  = 1'b0;
    refw_valid  = 1'b0;
    recon_valid = 1'b0;
    pred_waiting = 1'b0;

    if (seg_search_off) $display("segment %0d starts at unit %0d with the search disabled", segment, first);
    else if (!reset_initial) $display("segment %0d starts at unit %0d", segment, first);
    segment++;
  endtask

  // ---------------------------------------------------------------- reset
  task automatic begin_reset(bit to_zero, bit leftover, string reason);
    reset_active   = 1'b1;
    reset_initial  = 1'b0;
    reset_to_zero  = to_zero;
    reset_leftover = leftover;
    reset_e0       = cycle + 1;
    reset_count++;
    rst_n          = 1'b0;
    $display("reset %0d (%s): rst_n low for edges %0d to %0d", reset_count, reason, reset_e0, reset_e0 + 3);
  endtask

  task automatic restart_after_reset();
    int first;
    int leftover_from;
    int index;

    first = 0;
    if (!reset_to_zero && !reset_initial) begin
      first = unit_count;
      for (int i = desc_pos; i < desc_len; i++)
        if (desc_sched_unit[i] >= 0) begin
          first = desc_sched_unit[i];
          break;
        end
      if (first >= unit_count) first = 0;
    end

    leftover_from = -1;
    if (reset_leftover && refw_pos < refw_len && !refw_leftover[refw_pos]) begin
      index = refw_sched[refw_pos];
      if (refw_owner[index] >= 0 && index > unit_refw_start[refw_owner[index]]) leftover_from = index;
    end
    if (reset_leftover && leftover_from < 0) fail("window reset found no write in progress");

    start_segment(first, leftover_from);
  endtask

  // ---------------------------------------------------------------- commit
  // Transfers of the edge that has just passed.
  task automatic commit();
    int rel;
    int u;
    int beat;
    int index;
    int since;
    int reference;
    bit inputs_count;
    bit outputs_count;

    rel           = reset_active ? cycle - reset_e0 : -1;
    inputs_count  = !(rel >= 0 && rel <= 6);
    outputs_count = !(rel >= 0 && rel <= 6) || (rel <= 2 && !reset_initial);

    if (take_desc && inputs_count) begin
      u = desc_sched_unit[desc_pos];
      if (u >= 0) desc_edge[u] = cycle;
      desc_pos++;
      desc_valid = 1'b0;
    end

    if (take_refw && inputs_count) begin
      index = refw_sched[refw_pos];
      if (!refw_leftover[refw_pos] && refw_owner[index] >= 0 && index == unit_refw_end[refw_owner[index]] - 1)
        window_edge[refw_owner[index]] = cycle;
      refw_pos++;
      refw_valid = 1'b0;
    end

    if (take_recon && inputs_count) begin
      recon_edge[recon_pos] = cycle;
      if (late_unit >= 0 && recon_pos == late_beat[late_unit]) late_edge = cycle;
      recon_pos++;
      recon_valid = 1'b0;
    end

    if (take_pred && outputs_count) begin
      last_progress = cycle;
      if (pred_pos >= pred_count) begin
        fail($sformatf("prediction beat %0h after the last expected beat", sampled_pred));
      end else begin
        u    = pred_owner[pred_pos];
        beat = pred_pos - unit_pred_start[u];
        if (desc_edge[u] < 0)
          fail($sformatf("prediction beat %0d of unit %0d before its descriptor was accepted", beat, u));
        if (seg_check) begin
          beats_checked++;
          if (sampled_pred !== pred_mem[pred_pos]) show_mismatch(u, beat, sampled_pred, pred_mem[pred_pos]);
        end
        if (first_pred_edge[u] < 0) first_pred_edge[u] = cycle;
        last_pred_edge[u] = cycle;
        pred_pos++;

        // late-return bound
        if (late_unit >= 0 && late_edge >= 0) begin
          if (u != late_unit) begin
            fail($sformatf("late unit %0d: beat of unit %0d while waiting", late_unit, u));
          end else begin
            index     = component_end(u, beat);
            reference = (index < recon_pos) ? max_int(late_edge, recon_edge[index]) : late_edge;
            since     = cycle - reference;
            $display("late unit %0d (%s): next prediction beat %0d cycles after the return beat it waited on",
                     u, late_name(late_kind[u]), since);
            if (since > LATE_BOUND)
              fail($sformatf("late unit %0d: next prediction beat %0d cycles after the return beat (bound %0d)",
                             u, since, LATE_BOUND));
            late_measured[late_kind[u]]++;
          end
          late_unit = -1;
        end
      end
    end
  endtask

  task automatic show_mismatch(int u, int beat, logic [79:0] got, logic [79:0] expected);
    mismatches++;
    errors++;
    if (mismatches <= SHOW_LIMIT) begin
      $display("BENCH FAIL cycle %0d: unit %0d (%0dx%0d, vector %0d %0d) beat %0d of %0d: got %020h expected %020h",
               cycle, u, unit_width[u], unit_height[u], unit_dx[u], unit_dy[u], beat, unit_pred_beats[u], got,
               expected);
      for (int k = 0; k < 8; k++)
        if (got[10 * k +: 10] !== expected[10 * k +: 10])
          $display("  sample %0d at %s: got %0d expected %0d", k, sample_place(u, beat, k), got[10 * k +: 10],
                   expected[10 * k +: 10]);
    end
    if (mismatches >= SHOW_LIMIT) abort = 1'b1;
  endtask

  // ---------------------------------------------------------------- sequencing
  task automatic manage();
    int rel_up;

    if (reset_active) begin
      rel_up = cycle + 1 - reset_e0;
      if (rel_up == 3) restart_after_reset();
      if (rel_up >= 4) rst_n = 1'b1;
      if (rel_up == 8) begin
        reset_active = 1'b0;
        checks_on    = 1'b1;
      end
      return;
    end

    if (!draining && (pred_pos >= pred_count || (seg_search_off && pred_pos >= plain_end))) begin
      if (search_mode) record_delays();
      if (search_mode && segment == 1) begin
        begin_reset(1'b1, 1'b0, "between search passes");
        return;
      end
      if (reset_mode && trigger < 4) begin
        begin_reset(1'b1, 1'b0, "case ended before the next mid-traffic reset");
        return;
      end
      draining    = 1'b1;
      drain_start = cycle;
    end

    if (draining && cycle - drain_start >= DRAIN_CYCLES) finish_run();

    if (!draining && cycle - last_progress > IDLE_LIMIT) begin
      $display("stream state: packet %0d of %0d, window beat %0d of %0d, return beat %0d, prediction beat %0d",
               desc_pos, desc_len, refw_pos, refw_len, recon_pos, pred_pos);
      $display("port state: desc %b/%b refw %b/%b recon %b/%b pred %b/%b", desc_valid, desc_ready, refw_valid,
               refw_ready, recon_valid, recon_ready, pred_valid, pred_ready);
      stop($sformatf("no output progress for %0d cycles", IDLE_LIMIT));
    end
    if (cycle > max_cycles) stop($sformatf("run exceeds its cap of %0d cycles", max_cycles));
  endtask

  // first-beat delay of every unit in the pass that has just ended
  task automatic record_delays();
    for (int u = 0; u < unit_count; u++)
      if (desc_edge[u] >= 0 && first_pred_edge[u] >= 0) begin
        if (segment == 1) delay_plain[u] = first_pred_edge[u] - desc_edge[u];
        else delay_search[u] = first_pred_edge[u] - desc_edge[u];
      end
  endtask

  // ---------------------------------------------------------------- gating
  function automatic bit desc_allowed();
    int u;
    u = desc_sched_unit[desc_pos];
    if (u < 0) return 1'b1;
    if (serial_mode) return pred_pos >= unit_pred_start[u] && window_edge[u] >= 0;
    if (windows_mode && u == seg_first) begin
      if (window_edge[u] < 0) return 1'b0;
      if (u + 1 < unit_count && unit_window[u + 1] != unit_window[u]) return window_edge[u + 1] >= 0;
      return 1'b1;
    end
    if (reset_mode && u > seg_first) return pred_pos > unit_pred_start[u - 1];
    return 1'b1;
  endfunction

  function automatic bit refw_allowed();
    int index;
    int k;
    if (!windows_mode || refw_leftover[refw_pos]) return 1'b1;
    index = refw_sched[refw_pos];
    k     = refw_owner[index];
    if (k < seg_first + 2 || index != unit_refw_first[k]) return 1'b1;
    return desc_edge[k - 1] >= 0 && cycle + 1 >= desc_edge[k - 1] + refw_hold[k];
  endfunction

  // Holds the withheld beat until the output has stalled on it.
  function automatic bit late_allowed(int u);
    int start;
    if (!late_mode || late_beat[u] != recon_pos || late_released[u]) return 1'b1;
    if (desc_edge[u] < 0 || window_edge[u] < 0) return 1'b0;
    start = max_int(desc_edge[u] + RETURN_DELAY + (late_beat[u] - unit_recon_start[u]), window_edge[u]);
    if (cycle + 1 < start + search_bound(u) + LATE_SETTLE) return 1'b0;
    if (cycle + 1 - last_progress < LATE_IDLE) return 1'b0;
    late_released[u] = 1'b1;
    late_unit        = u;
    late_edge        = -1;
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------- drive
  task automatic drive();
    int u;
    int rel_up;

    // every input port offers a beat at E1 and E2 of a mid-traffic reset
    rel_up = reset_active ? cycle + 1 - reset_e0 : -1;
    if (reset_mode && !reset_initial && (rel_up == 1 || rel_up == 2)) begin
      if (!desc_valid) begin
        desc_valid = 1'b1;
        desc_data  = desc_sched[min_int(desc_pos, desc_len - 1)];
      end
      if (!refw_valid) begin
        refw_valid = 1'b1;
        refw_data  = refw_mem[refw_sched[min_int(refw_pos, refw_len - 1)]];
      end
      if (!recon_valid) begin
        recon_valid = 1'b1;
        recon_data  = recon_mem[min_int(recon_pos, recon_count - 1)];
      end
    end

    if (!desc_valid && desc_pos < desc_len && desc_allowed() && !stalled(0)) begin
      desc_valid = 1'b1;
      desc_data  = desc_sched[desc_pos];
    end

    if (!refw_valid && refw_pos < refw_len && refw_allowed() && !stalled(1)) begin
      refw_valid = 1'b1;
      refw_data  = refw_mem[refw_sched[refw_pos]];
    end

    if (!recon_valid && recon_pos < recon_count) begin
      u = recon_owner[recon_pos];
      if (desc_edge[u] >= 0 && cycle + 1 >= desc_edge[u] + RETURN_DELAY && late_allowed(u) && !stalled(2)) begin
        recon_valid = 1'b1;
        recon_data  = recon_mem[recon_pos];
      end
    end

    pred_ready = !stalled(3);
  endtask

  // ---------------------------------------------------------------- sample
  // Port values are stable from here to the coming edge.
  task automatic sample();
    int rel_up;

    take_desc    = desc_valid && desc_ready === 1'b1;
    take_refw    = refw_valid && refw_ready === 1'b1;
    take_recon   = recon_valid && recon_ready === 1'b1;
    take_pred    = pred_ready && pred_valid === 1'b1;
    sampled_pred = pred_data;

    rel_up = reset_active ? cycle + 1 - reset_e0 : -1;

    // reset sequence at the ports
    if (rel_up >= 3 && rel_up <= 6) begin
      if (desc_ready !== 1'b0) fail($sformatf("desc_ready is %b at edge %s", desc_ready, edge_name(rel_up)));
      if (refw_ready !== 1'b0) fail($sformatf("refw_ready is %b at edge %s", refw_ready, edge_name(rel_up)));
      if (recon_ready !== 1'b0) fail($sformatf("recon_ready is %b at edge %s", recon_ready, edge_name(rel_up)));
      if (pred_valid !== 1'b0) fail($sformatf("pred_valid is %b at edge %s", pred_valid, edge_name(rel_up)));
    end
    if (rel_up == 7) begin
      if (desc_ready !== 1'b1) fail($sformatf("desc_ready is %b at edge F3", desc_ready));
      if (refw_ready !== 1'b1) fail($sformatf("refw_ready is %b at edge F3", refw_ready));
      if (recon_ready !== 1'b1) fail($sformatf("recon_ready is %b at edge F3", recon_ready));
      if (pred_valid !== 1'b0) fail($sformatf("pred_valid is %b at edge F3", pred_valid));
      if (reset_mode && !reset_initial && (!desc_valid || !refw_valid))
        fail("no descriptor and window beat offered at edge F3");
    end

    // No input beat transfers at E2, where its skid buffer is cleared.
    if (rel_up == 2 && !reset_initial) begin
      if (take_desc) fail("a descriptor beat transferred at edge E2");
      if (take_refw) fail("a window beat transferred at edge E2");
      if (take_recon) fail("a return beat transferred at edge E2");
      if (reset_mode && !(desc_valid && refw_valid && recon_valid))
        fail($sformatf("not every input offered at edge E2: desc %b refw %b recon %b", desc_valid, refw_valid,
                       recon_valid));
    end

    // control outputs known
    if (checks_on && !(rel_up >= 0 && rel_up <= 2)) begin
      if ($isunknown({desc_ready, refw_ready, recon_ready, pred_valid}))
        fail($sformatf("unknown control output: desc_ready %b refw_ready %b recon_ready %b pred_valid %b",
                       desc_ready, refw_ready, recon_ready, pred_valid));
      if (pred_valid === 1'b1 && $isunknown(pred_data)) fail("unknown pred_data while pred_valid is high");
    end

    // an offered prediction beat holds until it transfers
    if (checks_on && pred_waiting && !(rel_up >= 0 && rel_up <= 7)) begin
      if (pred_valid !== 1'b1) fail("pred_valid fell before its beat transferred");
      else if (pred_data !== pred_held) fail("pred_data changed before its beat transferred");
    end
    pred_waiting = pred_valid === 1'b1 && !pred_ready;
    pred_held    = pred_data;

    if (draining && pred_valid === 1'b1) fail("pred_valid high after the last expected beat");
  endtask

  // ---------------------------------------------------------------- mid-traffic resets
  task automatic reset_triggers();
    int  u;
    int  offset;
    int  index;
    bit  fire;

    if (!reset_mode || reset_active || draining || trigger >= 4) return;
    fire = 1'b0;
    case (trigger)
      0: fire = desc_valid && desc_sched_unit[desc_pos] > seg_first;
      1: begin
        if (refw_valid && !refw_leftover[refw_pos]) begin
          index = refw_sched[refw_pos];
          u     = refw_owner[index];
          if (u >= 0) begin
            offset = index - unit_refw_start[u];
            fire   = offset >= 400 && offset <= 1000;
          end
        end
      end
      2: begin
        if (take_recon) begin
          u      = recon_owner[recon_pos];
          offset = recon_pos - unit_recon_start[u];
          fire   = offset >= 1 && offset < unit_recon_beats[u] - 1;
        end
      end
      default: begin
        if (take_pred && pred_pos < pred_count) begin
          u      = pred_owner[pred_pos];
          offset = pred_pos - unit_pred_start[u];
          fire   = offset >= 4 && offset < unit_pred_beats[u] - 1;
        end
      end
    endcase
    if (fire) begin
      case (trigger)
        0: begin_reset(1'b0, 1'b0, "descriptor offered");
        1: begin_reset(1'b0, 1'b1, "window write in progress");
        2: begin_reset(1'b0, 1'b0, "return beat transferring");
        default: begin_reset(1'b0, 1'b0, "prediction beat transferring");
      endcase
      trigger++;
    end
  endtask

  // ---------------------------------------------------------------- end of run
  task automatic finish_run();
    int worst;
    int worst_unit;
    int bound;
    int active;

    if (finished) return;
    finished = 1'b1;

    if (!draining && errors == 0) fail("run ended before its last prediction beat");
    if (draining) begin
      if (desc_pos < desc_len) fail($sformatf("%0d packets not accepted", desc_len - desc_pos));
      if (refw_pos < refw_len) fail($sformatf("%0d window beats not accepted", refw_len - refw_pos));
      if (recon_pos < recon_count) fail($sformatf("%0d return beats not accepted", recon_count - recon_pos));
    end

    // latency of 64x64 units
    if (test_name == "workload" && draining) begin
      worst      = -1;
      worst_unit = -1;
      for (int u = 0; u < unit_count; u++)
        if (unit_width[u] == 64 && unit_height[u] == 64 && last_pred_edge[u] - desc_edge[u] > worst) begin
          worst      = last_pred_edge[u] - desc_edge[u];
          worst_unit = u;
        end
      if (worst < 0) begin
        fail("workload case has no 64x64 unit");
      end else begin
        $display("FIGURE cu64_cycles %0d", worst);
        $display("slowest 64x64 unit is unit %0d", worst_unit);
        if (worst > CU64_BOUND) fail($sformatf("64x64 unit takes %0d cycles (bound %0d)", worst, CU64_BOUND));
      end
    end

    // first beat of every searching unit
    if (search_mode && draining) begin
      active = 0;
      for (int u = 0; u < unit_count; u++) begin
        if (!unit_search[u]) continue;
        active++;
        bound = first_beat_bound(u);
        $display("search unit %0d: range %0d, template %0d, first beat %0d cycles after the descriptor, %0d without the search (bound %0d)",
                 u, unit_range[u], unit_template[u], delay_search[u], delay_plain[u], bound);
        if (delay_search[u] > bound)
          fail($sformatf("search unit %0d: first beat %0d cycles after the descriptor (bound %0d)", u, delay_search[u],
                         bound));
      end
      if (active == 0) fail("search case has no unit with the search active");
    end

    // late-return coverage
    if (late_mode && draining)
      if (late_measured[0] == 0 || late_measured[1] == 0 || late_measured[2] == 0)
        fail($sformatf("late bound measured %0d luma, %0d chroma and %0d planar times", late_measured[0],
                       late_measured[1], late_measured[2]));

    $display("%0d prediction beats checked, %0d mismatching, %0d resets, %0d cycles", beats_checked, mismatches,
             reset_count, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // ---------------------------------------------------------------- main
  initial begin
    clk         = 1'b0;
    cycle       = 0;
    period_ns   = 0.68;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_ns     = period_ns / 2.0;
    rst_n       = 1'b0;
    desc_valid  = 1'b0;
    desc_data   = '0;
    refw_valid  = 1'b0;
    refw_data   = '0;
    recon_valid = 1'b0;
    recon_data  = '0;
    pred_ready  = 1'b0;

    take_desc     = 1'b0;
    take_refw     = 1'b0;
    take_recon    = 1'b0;
    take_pred     = 1'b0;
    sampled_pred  = '0;
    pred_waiting  = 1'b0;
    pred_held     = '0;
    errors        = 0;
    mismatches    = 0;
    beats_checked = 0;
    finished      = 1'b0;
    abort         = 1'b0;
    draining      = 1'b0;
    drain_start   = 0;
    segment       = 0;
    trigger       = 0;
    reset_count   = 0;
    checks_on     = 1'b0;
    late_unit     = -1;
    late_edge     = -1;
    for (int i = 0; i < 3; i++) late_measured[i] = 0;
    for (int i = 0; i < 4; i++) begin
      stall_pct[i]  = 0;
      stall_left[i] = 0;
    end
    for (int u = 0; u < UNIT_MAX; u++) begin
      delay_plain[u]  = 0;
      delay_search[u] = 0;
      late_beat[u]    = -1;
      late_kind[u]    = -1;
    end

    // plusargs
    if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";
    if (!$value$plusargs("case=%s", case_name)) case_name = test_name;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng = 32'h9e3779b9 ^ seed;
    if (rng == 0) rng = 32'h1;

    serial_mode  = 1'b0;
    windows_mode = 1'b0;
    late_mode    = 1'b0;
    reset_mode   = 1'b0;
    search_mode  = 1'b0;
    if (test_name == "workload") begin
      serial_mode = 1'b1;
    end else if (test_name == "search") begin
      serial_mode = 1'b1;
      search_mode = 1'b1;
    end else if (test_name == "late") begin
      serial_mode = 1'b1;
      late_mode   = 1'b1;
    end else if (test_name == "windows") begin
      windows_mode = 1'b1;
      stall_pct[1] = 25;
    end else if (test_name == "stalls") begin
      for (int i = 0; i < 4; i++) stall_pct[i] = 30;
    end else if (test_name == "reset") begin
      reset_mode = 1'b1;
    end else if (test_name != "smoke" && test_name != "shapes" && test_name != "modes" && test_name != "edges" && test_name != "partitions") begin
      stop({"unknown test ", test_name});
    end
    $display("test %s, case %s, seed %0d, period %0.3f ns", test_name, case_name, seed, period_ns);

    if (!abort) load_case();
    if (!abort && late_mode) plan_late();

    // The pass without the search ends after the last unit that searches,
    // because no later unit's delay is compared.
    plain_end = 0;
    for (int u = 0; u < unit_count; u++)
      if (unit_search[u]) plain_end = unit_pred_start[u] + unit_pred_beats[u];
    if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = 200000 + 8000 * unit_count * (search_mode ? 2 : 1);

    // initial reset from any start state: edge 1 is E0
    reset_active   = 1'b1;
    reset_initial  = 1'b1;
    reset_to_zero  = 1'b1;
    reset_leftover = 1'b0;
    reset_e0       = 1;

    while (!finished) begin
      if (abort) begin
        finish_run();
        break;
      end
      #(half_ns) clk = 1'b1;
      cycle++;
      #(half_ns) clk = 1'b0;
      commit();
      if (!abort) manage();
      if (!abort && !finished) begin
        drive();
        sample();
        reset_triggers();
      end
    end
  end

endmodule
