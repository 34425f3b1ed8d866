// ============================================================================
// latency_tb.sv : latency of gpm_blender, one unit at a time
// ============================================================================

`timescale 1ns/1ps

module latency_tb;

  parameter int LANES = 8;

  // ---------------------------------------------------------------- limits
  localparam int UNIT_MAX     = 16384;
  localparam int WINDOW_BEATS = 1152;
  localparam int RETURN_DELAY = 16;
  localparam int UNIT_TIMEOUT = 200000;

  // ---------------------------------------------------------------- stimulus states
  localparam int STATE_WINDOW     = 0;
  localparam int STATE_SETTLE     = 1;
  localparam int STATE_CONFIG     = 2;
  localparam int STATE_DESCRIPTOR = 3;
  localparam int STATE_FLIGHT     = 4;
  localparam int STATE_GAP        = 5;

  // ---------------------------------------------------------------- withheld beat kinds
  localparam int LATE_NONE      = 0;
  localparam int LATE_LUMA      = 1;
  localparam int LATE_LAST      = 2;
  localparam int LATE_FAR_SIDE  = 3;
  localparam int LATE_CB        = 4;
  localparam int LATE_ROW       = 5;
  localparam int LATE_COLUMN    = 6;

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

  gpm_blender #(
    .LANES (LANES)
  ) dut (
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

  // ---------------------------------------------------------------- unit list
  int list_width       [UNIT_MAX];
  int list_height      [UNIT_MAX];
  int list_mode        [UNIT_MAX];
  int list_above       [UNIT_MAX];
  int list_left        [UNIT_MAX];
  int list_above_right [UNIT_MAX];
  int list_below_left  [UNIT_MAX];
  int list_range       [UNIT_MAX];
  int list_search      [UNIT_MAX];
  int list_late        [UNIT_MAX];
  int units;
  int late_idle;
  int out_fd;

  function automatic int beats_of(int samples);
    return (samples + 7) / 8;
  endfunction

  function automatic int log2(int n);
    int result;
    result = 0;
    while ((1 << result) < n) result++;
    return result;
  endfunction

  // ---------------------------------------------------------------- unit state
  int cycle;
  int unit;
  int state;
  int unit_start;
  int wait_left;
  int refw_count;
  int recon_count;
  int recon_total;
  int luma_beats;
  int chroma_beats;
  int above_right_beat;
  int below_left_beat;
  int late_beat;
  bit late_released;
  int pred_total;
  int pred_count;
  int template_beats;
  int template_samples;

  // ---------------------------------------------------------------- measured edges
  int desc_edge;
  int first_pred_edge;
  int last_pred_edge;
  int last_progress;
  int search_start_cycle;
  int search_done_cycle;
  int template_end_edge;
  int release_edge;
  int above_right_edge;
  int below_left_edge;
  int next_pred_edge;
  int next_pred_beat;
  int parked_at_release;

  bit take_desc;
  bit take_refw;
  bit take_recon;
  bit take_pred;
  bit finished;

  logic [63:0] config_word;
  logic [63:0] unit_word;

  task automatic setup_unit();
    int width;
    int height;
    int above;
    int left;
    int above_right;
    int below_left;
    width       = list_width[unit];
    height      = list_height[unit];
    above       = list_above[unit];
    left        = list_left[unit];
    above_right = above ? ((list_above_right[unit] > width / 4) ? width / 4 : list_above_right[unit]) : 0;
    below_left  = left ? ((list_below_left[unit] > height / 4) ? height / 4 : list_below_left[unit]) : 0;

    // return beats by group
    luma_beats = 0;
    if (above) luma_beats += 4 * (width / 8);
    if (left) luma_beats += 4 * (height / 8);
    template_beats   = luma_beats;
    template_samples = (above ? 4 * width : 0) + (left ? 4 * height : 0);
    if (above && left) luma_beats += 1;
    above_right_beat = -1;
    below_left_beat  = -1;
    if (above_right > 0) begin
      above_right_beat = luma_beats;
      luma_beats += beats_of(4 * above_right);
    end
    if (below_left > 0) begin
      below_left_beat = luma_beats;
      luma_beats += beats_of(4 * below_left);
    end
    chroma_beats = 0;
    if (above) chroma_beats += beats_of(width / 2);
    if (left) chroma_beats += beats_of(height / 2);
    if (above && left) chroma_beats += 1;
    if (above_right > 0) chroma_beats += beats_of(2 * above_right);
    if (below_left > 0) chroma_beats += beats_of(2 * below_left);
    recon_total = luma_beats + 2 * chroma_beats;
    pred_total  = 3 * width * height / 16;

    // withheld beat
    case (list_late[unit])
      LATE_LUMA:     late_beat = luma_beats - 1;
      LATE_LAST:     late_beat = recon_total - 1;
      LATE_FAR_SIDE: late_beat = (above_right_beat >= 0) ? above_right_beat : below_left_beat;
      LATE_CB:       late_beat = luma_beats + chroma_beats - 1;
      LATE_ROW:      late_beat = above ? width / 8 - 1 : -1;
      LATE_COLUMN:   late_beat = left ? (above ? 4 * (width / 8) : 0) + height / 8 - 1 : -1;
      default:       late_beat = -1;
    endcase
    if (recon_total == 0) late_beat = -1;

    // configuration packet
    config_word      = '0;
    config_word[1:0] = 2'd1;
    config_word[5:2] = 4'(list_range[unit]);
    config_word[6]   = 1'(list_search[unit]);

    // unit descriptor
    unit_word        = '0;
    unit_word[1:0]   = 2'd0;
    unit_word[3:2]   = 2'(log2(width) - 3);
    unit_word[5:4]   = 2'(log2(height) - 3);
    unit_word[11:6]  = 6'($urandom_range(0, 63));
    unit_word[14:12] = 3'($urandom_range(0, 4));
    unit_word[15]    = 1'($urandom_range(0, 1));
    unit_word[22:16] = 7'(list_mode[unit]);
    unit_word[26:23] = 4'($urandom_range(0, 15));
    unit_word[30:27] = 4'($urandom_range(0, 15));
    unit_word[31]    = 1'($urandom_range(0, 1));
    unit_word[32]    = 1'($urandom_range(0, 1));
    unit_word[33]    = 1'(unit % 2);
    unit_word[34]    = 1'(above);
    unit_word[35]    = 1'(left);
    unit_word[40:36] = 5'(list_above_right[unit]);
    unit_word[45:41] = 5'(list_below_left[unit]);

    unit_start         = cycle;
    refw_count         = 0;
    recon_count        = 0;
    pred_count         = 0;
    late_released      = 1'b0;
    desc_edge          = -1;
    first_pred_edge    = -1;
    last_pred_edge     = -1;
    search_start_cycle = -1;
    search_done_cycle  = -1;
    template_end_edge  = -1;
    release_edge       = -1;
    above_right_edge   = -1;
    below_left_edge    = -1;
    next_pred_edge     = -1;
    next_pred_beat     = -1;
    parked_at_release  = -1;
  endtask

  function automatic int since_desc(int edge_cycle);
    return (edge_cycle < 0) ? -1 : edge_cycle - desc_edge;
  endfunction

  // the planar far side waits on the later of its two beats
  task automatic report_unit();
    int reference_edge;
    reference_edge = release_edge;
    if (list_late[unit] == LATE_FAR_SIDE)
      reference_edge = (above_right_edge > below_left_edge) ? above_right_edge : below_left_edge;
    $fwrite(out_fd, "UNIT index %0d lanes %0d width %0d height %0d mode %0d above %0d left %0d",
            unit, LANES, list_width[unit], list_height[unit], list_mode[unit], list_above[unit], list_left[unit]);
    $fwrite(out_fd, " above_right %0d below_left %0d range %0d search %0d late %0d",
            list_above_right[unit], list_below_left[unit], list_range[unit], list_search[unit], list_late[unit]);
    $fwrite(out_fd, " template %0d template_beats %0d return_beats %0d prediction_beats %0d",
            template_samples, template_beats, recon_total, pred_total);
    $fwrite(out_fd, " first %0d last %0d search_start %0d search_done %0d template_end %0d",
            since_desc(first_pred_edge), since_desc(last_pred_edge), since_desc(search_start_cycle),
            since_desc(search_done_cycle), since_desc(template_end_edge));
    $fwrite(out_fd, " release %0d reference %0d next %0d next_beat %0d parked %0d\n",
            since_desc(release_edge), since_desc(reference_edge), since_desc(next_pred_edge), next_pred_beat,
            parked_at_release);
  endtask

  // ---------------------------------------------------------------- transfers at the last edge
  task automatic commit();
    if (take_refw) begin
      refw_count++;
      refw_valid = 1'b0;
    end
    if (take_desc) begin
      if (state == STATE_DESCRIPTOR) begin
        desc_edge = cycle;
        state     = STATE_FLIGHT;
      end else begin
        state = STATE_DESCRIPTOR;
      end
      desc_valid = 1'b0;
    end
    if (take_recon) begin
      if (recon_count == template_beats - 1) template_end_edge = cycle;
      if (recon_count == late_beat) begin
        release_edge      = cycle;
        parked_at_release = (dut.u_blend.parked_q === 1'b1) ? 1 : 0;
      end
      if (recon_count == above_right_beat) above_right_edge = cycle;
      if (recon_count == below_left_beat) below_left_edge = cycle;
      recon_count++;
      recon_valid = 1'b0;
    end
    if (take_pred) begin
      if (first_pred_edge < 0) first_pred_edge = cycle;
      last_pred_edge = cycle;
      last_progress  = cycle;
      if (release_edge >= 0 && next_pred_edge < 0) begin
        next_pred_edge = cycle;
        next_pred_beat = pred_count;
      end
      pred_count++;
    end
  endtask

  // ---------------------------------------------------------------- sources for the next edge
  task automatic drive();
    case (state)
      STATE_WINDOW: begin
        if (refw_count >= WINDOW_BEATS) begin
          state     = STATE_SETTLE;
          wait_left = 8;
        end else if (!refw_valid) begin
          refw_valid = 1'b1;
          for (int k = 0; k < 12; k++) refw_data[10 * k +: 10] = 10'($urandom_range(0, 1023));
          refw_data[120]     = 1'(unit % 2);
          refw_data[121]     = (refw_count == 0);
          refw_data[127:122] = '0;
        end
      end
      STATE_SETTLE: begin
        wait_left--;
        if (wait_left <= 0) state = STATE_CONFIG;
      end
      default: ;
    endcase

    if (state == STATE_CONFIG && !desc_valid) begin
      desc_valid = 1'b1;
      desc_data  = config_word;
    end else if (state == STATE_DESCRIPTOR && !desc_valid) begin
      desc_valid = 1'b1;
      desc_data  = unit_word;
    end

    // return beats, one withheld until the output stalls
    if (state == STATE_FLIGHT) begin
      if (!recon_valid && recon_count < recon_total && cycle + 1 >= desc_edge + RETURN_DELAY) begin
        if (recon_count != late_beat || late_released
            || (cycle + 1 - last_progress >= late_idle && cycle + 1 - desc_edge >= late_idle)) begin
          if (recon_count == late_beat) late_released = 1'b1;
          recon_valid = 1'b1;
          for (int k = 0; k < 8; k++) recon_data[10 * k +: 10] = 10'($urandom_range(0, 1023));
        end
      end
      if (pred_count >= pred_total && recon_count >= recon_total) begin
        report_unit();
        state     = STATE_GAP;
        wait_left = 8;
      end
    end else if (state == STATE_GAP) begin
      wait_left--;
      if (wait_left <= 0) begin
        unit++;
        if (unit >= units) begin
          finished = 1'b1;
        end else begin
          setup_unit();
          state = STATE_WINDOW;
        end
      end
    end
  endtask

  // ---------------------------------------------------------------- handshakes and search probes
  task automatic sample();
    take_desc  = desc_valid && desc_ready === 1'b1;
    take_refw  = refw_valid && refw_ready === 1'b1;
    take_recon = recon_valid && recon_ready === 1'b1;
    take_pred  = pred_ready && pred_valid === 1'b1;
    if (dut.u_control.search_start === 1'b1 && search_start_cycle < 0) search_start_cycle = cycle;
    if (dut.u_control.search_done === 1'b1 && state == STATE_FLIGHT && search_start_cycle >= 0
        && search_done_cycle < 0)
      search_done_cycle = cycle;
    if (state == STATE_FLIGHT && desc_edge >= 0 && last_progress < desc_edge) last_progress = desc_edge;
  endtask

  task automatic tick();
    #0.34 clk = 1'b1;
    cycle++;
    #0.34 clk = 1'b0;
  endtask

  // ---------------------------------------------------------------- unit list reading
  task automatic read_list(input string path);
    string line;
    int    fd;
    int    count;
    int    row;
    int    fields [10];

    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "LATENCY FAIL: unit list %s can't be opened", path);
    units = 0;
    row   = 0;
    while ($fgets(line, fd) > 0) begin
      row++;
      if (line == "\n") continue;
      count = $sscanf(line, "%d %d %d %d %d %d %d %d %d %d", fields[0], fields[1], fields[2], fields[3],
                      fields[4], fields[5], fields[6], fields[7], fields[8], fields[9]);
      if (count != 10) $fatal(1, "LATENCY FAIL: %s row %0d has %0d fields, not 10", path, row, count);
      if (units >= UNIT_MAX) $fatal(1, "LATENCY FAIL: %s holds more than %0d units", path, UNIT_MAX);
      list_width[units]       = fields[0];
      list_height[units]      = fields[1];
      list_mode[units]        = fields[2];
      list_above[units]       = fields[3];
      list_left[units]        = fields[4];
      list_above_right[units] = fields[5];
      list_below_left[units]  = fields[6];
      list_range[units]       = fields[7];
      list_search[units]      = fields[8];
      list_late[units]        = fields[9];
      units++;
    end
    $fclose(fd);
    if (units == 0) $fatal(1, "LATENCY FAIL: unit list %s is empty", path);
  endtask

  // ---------------------------------------------------------------- main
  initial begin
    string list_path;
    string out_path;

    if (!$value$plusargs("list=%s", list_path)) $fatal(1, "LATENCY FAIL: no +list");
    if (!$value$plusargs("out=%s", out_path)) $fatal(1, "LATENCY FAIL: no +out");
    if (!$value$plusargs("idle=%d", late_idle)) late_idle = 300;
    read_list(list_path);
    out_fd = $fopen(out_path, "w");
    if (out_fd == 0) $fatal(1, "LATENCY FAIL: %s can't be written", out_path);
    $fdisplay(out_fd, "LIST units %0d lanes %0d idle %0d", units, LANES, late_idle);

    clk         = 1'b0;
    rst_n       = 1'b0;
    desc_valid  = 1'b0;
    desc_data   = '0;
    refw_valid  = 1'b0;
    refw_data   = '0;
    recon_valid = 1'b0;
    recon_data  = '0;
    pred_ready  = 1'b1;
    cycle       = 0;
    finished    = 1'b0;
    take_desc   = 1'b0;
    take_refw   = 1'b0;
    take_recon  = 1'b0;
    take_pred   = 1'b0;
    last_progress = 0;

    // reset
    repeat (6) tick();
    rst_n = 1'b1;
    repeat (8) tick();

    // units one at a time
    unit = 0;
    setup_unit();
    state = STATE_WINDOW;
    while (!finished) begin
      tick();
      commit();
      drive();
      sample();
      if (cycle - unit_start > UNIT_TIMEOUT) begin
        $fdisplay(out_fd, "TIMEOUT unit %0d state %0d", unit, state);
        $fclose(out_fd);
        $fatal(1, "LATENCY FAIL: unit %0d made no end within %0d cycles", unit, UNIT_TIMEOUT);
      end
    end
    $fdisplay(out_fd, "DONE units %0d cycles %0d", units, cycle);
    $fclose(out_fd);
    $finish;
  end

endmodule
