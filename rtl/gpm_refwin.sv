// ============================================================================
// gpm_refwin.sv : reference window banks and read aligner
// ============================================================================

module gpm_refwin (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  // window write
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [127:0] wr_data,

  // window status
  output logic [1:0]   win_complete,
  input  logic         release_valid,
  input  logic         release_window,
  input  logic [1:0]   win_in_use,

  // row read
  input  logic         rd_valid,
  input  logic         rd_window,
  input  logic [1:0]   rd_comp,
  input  logic [6:0]   rd_row,
  input  logic [6:0]   rd_col,
  output logic         rd_data_valid,
  output logic [239:0] rd_data
);

  localparam int BANKS = 9;

  // ---------------------------------------------------------------------------
  // Read address
  // ---------------------------------------------------------------------------

  // A row of component c starts at word base + words * row, with base 0,
  // 768 and 960 and words 8, 4 and 4. With row = 9 * q + r, that word has
  // address words * q + (base + words * r) / 9 and bank (base + words * r)
  // mod 9. The row is split in the request cycle, with r one-hot, so that
  // the next cycle finds the bank by a select of r and no divider by 9
  // stands in front of the macro pins.
  localparam int ROW_BASE  [3] = '{0, 768, 960};
  localparam int ROW_WORDS [3] = '{8, 4, 4};

  typedef logic [3:0]  quotient_table_t [128];
  typedef logic [13:0] chroma_table_t [256];

  function automatic quotient_table_t build_quotient_table();
    quotient_table_t entries;
    for (int row = 0; row < 128; row++) begin
      entries[row] = 4'(row / 9);
    end
    return entries;
  endfunction

  // chroma word address and that address plus one, by Cr, quotient, remainder
  function automatic chroma_table_t build_chroma_table();
    chroma_table_t entries;
    for (int i = 0; i < 256; i++) begin
      int comp;
      int word;
      comp = 1 + i / 128;
      word = ROW_BASE[comp] + 4 * (9 * ((i / 16) % 8) + i % 16);
      entries[i] = {7'(word / 9), 7'(word / 9 + 1)};
    end
    return entries;
  endfunction

  localparam quotient_table_t QUOTIENT_TABLE = build_quotient_table();
  localparam chroma_table_t   CHROMA_TABLE   = build_chroma_table();

  // Row remainder by 9. With row = 64a + 8b + c and x = a + c, the row is
  // 9 * (7a + b) + x - b, so r is x - b modulo 9. It comes from one-hot
  // codes of b and x, which keeps the fanout of the row bits low. The
  // quotient is a table.
  logic [7:0] row_low_hot;
  logic [7:0] row_mid_hot;
  logic [8:0] row_sum_hot;
  logic [8:0] row_remainder;

  assign row_low_hot = 8'(1 << rd_row[2:0]);
  assign row_mid_hot = 8'(1 << rd_row[5:3]);
  assign row_sum_hot = rd_row[6] ? {row_low_hot, 1'b0} : {1'b0, row_low_hot};

  always_comb begin
    row_remainder = '0;
    for (int b = 0; b < 8; b++) begin
      for (int k = 0; k < 9; k++) begin
        row_remainder[k] |= row_mid_hot[b] & row_sum_hot[(k + b) % 9];
      end
    end
  end

  // request register
  logic       request_valid_q;
  logic       request_window_q;
  logic [1:0] request_comp_q;
  logic [3:0] request_quotient_q;
  logic [8:0] request_remainder_q;
  logic [7:0] request_word_q;
  logic [3:0] request_offset_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= rd_valid;
    end
  end

  // column: twelve samples a word
  always_ff @(posedge clk) begin
    request_window_q    <= rd_window;
    request_comp_q      <= rd_comp;
    request_quotient_q  <= QUOTIENT_TABLE[rd_row];
    request_remainder_q <= row_remainder;
    request_word_q      <= 8'(1 << (rd_col[6:2] / 5'd3));
    request_offset_q    <= {2'(rd_col[6:2] % 5'd3), rd_col[1:0]};
  end

  // copies for the address, which keep the fanout of the bank decode low
  logic [8:0] request_address_remainder_q;
  logic [1:0] request_address_comp_q;

  always_ff @(posedge clk) begin
    request_address_remainder_q <= row_remainder;
    request_address_comp_q      <= rd_comp;
  end

  // row address and the next one
  logic [2:0]  luma_low;
  logic [2:0]  luma_low_next;
  logic [13:0] chroma_entry;
  logic [6:0]  row_addr;
  logic [6:0]  row_addr_next;

  always_comb begin
    luma_low      = '0;
    luma_low_next = '0;
    chroma_entry  = '0;
    for (int r = 0; r < 9; r++) begin
      luma_low      |= {3{request_address_remainder_q[r]}} & 3'((8 * r) / 9);
      luma_low_next |= {3{request_address_remainder_q[r]}} & 3'((8 * r) / 9 + 1);
      chroma_entry  |= {14{request_address_remainder_q[r]}} & CHROMA_TABLE[{request_address_comp_q[1], request_quotient_q[2:0], 4'(r)}];
    end
  end

  always_comb begin
    if (request_address_comp_q == 2'd0) begin
      row_addr      = {request_quotient_q, luma_low};
      row_addr_next = request_address_remainder_q[8] ? {request_quotient_q + 4'd1, 3'd0} : {request_quotient_q, luma_low_next};
    end else begin
      row_addr      = chroma_entry[13:7];
      row_addr_next = chroma_entry[6:0];
    end
  end

  // slots 9 to 17 are banks 0 to 8 at the next address
  logic [17:0] word_slots;
  logic [17:0] word_starts;

  // Slots of each component, from the bank of the row's first word shifted
  // by the one-hot word index. The component is selected last, because its
  // register fans out the least there.
  logic [2:0]  comp_select;
  logic [17:0] comp_slots [3];

  assign comp_select = {request_comp_q[1], request_comp_q == 2'd1, request_comp_q == 2'd0};

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic [8:0]  row_bank;
      logic [10:0] row_mask;
      row_bank = '0;
      for (int r = 0; r < 9; r++) begin
        row_bank[(ROW_BASE[c] + ROW_WORDS[c] * r) % 9] = request_remainder_q[r];
      end
      row_mask      = {row_bank, 2'b00} | {1'b0, row_bank, 1'b0} | {2'b00, row_bank};
      comp_slots[c] = '0;
      for (int w = 0; w < 8; w++) begin
        comp_slots[c] |= {18{request_word_q[w]}} & (18'(row_mask) << w);
      end
    end
  end

  always_comb begin
    word_slots = '0;
    for (int c = 0; c < 3; c++) begin
      word_slots |= {18{comp_select[c]}} & comp_slots[c];
    end
  end
  assign word_starts = word_slots & ~{word_slots[16:0], 1'b0};

  logic [BANKS-1:0] read_bank;
  logic [BANKS-1:0] read_wrap;
  logic [BANKS-1:0] first_bank;

  assign read_bank  = {BANKS{request_valid_q}} & (word_slots[8:0] | word_slots[17:9]);
  assign read_wrap  = word_slots[17:9];
  assign first_bank = word_starts[8:0] | word_starts[17:9];

  // ---------------------------------------------------------------------------
  // Write sequence
  // ---------------------------------------------------------------------------

  logic       writing_q;
  logic       write_window_q;
  logic [8:0] write_bank_q;
  logic [6:0] write_addr_q;
  logic [1:0] complete_q;
  logic [1:0] closing_q;
  logic [1:0] queue_count_q;
  logic [1:0] queue_count;

  logic       beat_first;
  logic       beat_window;
  logic       beat_take;
  logic       beat_store;
  logic       beat_last;
  logic [1:0] window_held;

  assign beat_first  = wr_data[121];
  assign beat_window = wr_data[120];

  // a window whose last beat waits in the queue is held as well
  assign window_held = complete_q | closing_q | win_in_use;

  assign wr_ready   = (queue_count != 2'd2) & ~(beat_first & window_held[beat_window]);
  assign beat_take  = wr_valid & wr_ready;
  assign beat_store = beat_take & (beat_first | writing_q);
  assign beat_last  = beat_take & ~beat_first & writing_q & write_bank_q[8] & (write_addr_q == 7'd127);

  always_ff @(posedge clk) begin
    if (rst) begin
      writing_q <= 1'b0;
    end else if (beat_take) begin
      if (beat_first) begin
        writing_q <= 1'b1;
      end else if (beat_last) begin
        writing_q <= 1'b0;
      end
    end
  end

  // beat position, meaningful only while writing, with the bank one-hot
  always_ff @(posedge clk) begin
    if (beat_store) begin
      if (beat_first) begin
        write_window_q <= beat_window;
        write_bank_q   <= 9'b000000010;
        write_addr_q   <= 7'd0;
      end else begin
        write_bank_q <= {write_bank_q[7:0], write_bank_q[8]};
        if (write_bank_q[8]) begin
          write_addr_q <= write_addr_q + 7'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write queue
  // ---------------------------------------------------------------------------

  // Two stored beats decouple the bank check from wr_ready, so that the read
  // address decode never reaches the window skid buffer.
  typedef struct packed {
    logic [119:0] samples;
    logic [8:0]   bank;
    logic [7:0]   addr;
    logic         last;
  } queue_entry_t;

  queue_entry_t queue_entry;
  queue_entry_t queue_q [2];
  queue_entry_t queue_head;
  logic         queue_head_q;
  logic         queue_head_index;
  logic         queue_pop;
  logic         popped_q;

  assign queue_entry.samples = wr_data[119:0];
  assign queue_entry.bank    = beat_first ? 9'b000000001 : write_bank_q;
  assign queue_entry.addr    = beat_first ? {beat_window, 7'd0} : {write_window_q, write_addr_q};
  assign queue_entry.last    = beat_last;

  // Reads win the bank. The queue registers take a pop one cycle late,
  // so that the read decode ends at a single register.
  assign queue_count      = queue_count_q - 2'(popped_q);
  assign queue_head_index = queue_head_q ^ popped_q;
  assign queue_head       = queue_q[queue_head_index];
  assign queue_pop        = (queue_count != 2'd0) & ~|(queue_head.bank & read_bank);

  for (genvar i = 0; i < 2; i++) begin : g_queue
    logic         entry_clk;
    queue_entry_t entry_q;

    gpm_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_store && (queue_head_index ^ queue_count[0]) == 1'(i)),
      .reset       (rst),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= queue_entry;
    end

    assign queue_q[i] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count_q <= 2'd0;
      queue_head_q  <= 1'b0;
      popped_q      <= 1'b0;
    end else begin
      queue_count_q <= queue_count + 2'(beat_store);
      queue_head_q  <= queue_head_index;
      popped_q      <= queue_pop;
    end
  end

  // Window status. A window turns complete the cycle after its last beat
  // is written, so that the read decode does not reach these registers.
  logic closed_q;
  logic closed_window_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      closed_q <= 1'b0;
    end else begin
      closed_q <= queue_pop & queue_head.last;
    end
  end

  always_ff @(posedge clk) begin
    closed_window_q <= queue_head.addr[7];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      complete_q <= 2'b00;
      closing_q  <= 2'b00;
    end else begin
      if (release_valid) begin
        complete_q[release_window] <= 1'b0;
      end
      if (beat_last) begin
        closing_q[write_window_q] <= 1'b1;
      end
      if (closed_q) begin
        closing_q[closed_window_q]  <= 1'b0;
        complete_q[closed_window_q] <= 1'b1;
      end
    end
  end

  assign win_complete = complete_q;

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0] bank_ce;
  logic [BANKS-1:0] bank_we;
  logic [7:0]       bank_addr    [BANKS];
  logic [127:0]     bank_rd_data [BANKS];
  logic [127:0]     bank_wr_data;

  assign bank_wr_data = {8'd0, queue_head.samples};

  // A write takes its bank only when no read does. The enable needs no
  // conflict check, because either access enables the bank.
  always_comb begin
    for (int j = 0; j < BANKS; j++) begin
      logic write_wanted;
      write_wanted = (queue_count != 2'd0) & queue_head.bank[j];
      bank_we[j]   = write_wanted & ~read_bank[j];
      bank_ce[j]   = write_wanted | read_bank[j];
      bank_addr[j] = read_bank[j] ? {request_window_q, read_wrap[j] ? row_addr_next : row_addr} : queue_head.addr;
    end
  end

  gpm_sram_256x128 u_bank0 (
    .clk     (clk),
    .ce      (bank_ce[0]),
    .we      (bank_we[0]),
    .addr    (bank_addr[0]),
    .wr_data (bank_wr_data),
    .rd_data (bank_rd_data[0])
  );

  gpm_sram_256x128 u_bank1 (
    .clk     (clk),
    .ce      (bank_ce[1]),
    .we      (bank_we[1]),
    .addr    (bank_addr[1]),
    .wr_data (bank_wr_data),
    .rd_data (bank_rd_data[1])
  );

  gpm_sram_256x128 u_bank2 (
    .clk     (clk),
    .ce      (bank_ce[2]),
    .we      (bank_we[2]),
    .addr    (bank_addr[2]),
    .wr_data (bank_wr_data),
    .rd_data (bank_rd_data[2])
  );

  gpm_sram_256x128 u_bank3 (
    .clk     (clk),
    .ce      (bank_ce[3]),
    .we      (bank_we[3]),
    .addr    (bank_addr[3]),
    .wr_data (bank_wr_data),
    .rd_data (bank_rd_data[3])
  );

  gpm_sram_256x128 u_bank4 (
    .clk     (clk),
    .ce      (bank_ce[4]),
    .we      (bank_we[4]),
    .addr    (bank_addr[4]),
    .wr_data (bank_wr_data),
    .rd_data (bank_rd_data[4])
  );

  gpm_sram_256x128 u_bank5 (
    .clk     (clk),
    .ce      (bank_ce[5]),
    .we      (bank_we[5]),
    .addr    (bank_addr[5]),
    .wr_data (bank_wr_data),
    .rd_data (bank_rd_data[5])
  );

  gpm_sram_256x128 u_bank6 (
    .clk     (clk),
    .ce      (bank_ce[6]),
    .we      (bank_we[6]),
    .addr    (bank_addr[6]),
    .wr_data (bank_wr_data),
    .rd_data (bank_rd_data[6])
  );

  gpm_sram_256x128 u_bank7 (
    .clk     (clk),
    .ce      (bank_ce[7]),
    .we      (bank_we[7]),
    .addr    (bank_addr[7]),
    .wr_data (bank_wr_data),
    .rd_data (bank_rd_data[7])
  );

  gpm_sram_256x128 u_bank8 (
    .clk     (clk),
    .ce      (bank_ce[8]),
    .we      (bank_we[8]),
    .addr    (bank_addr[8]),
    .wr_data (bank_wr_data),
    .rd_data (bank_rd_data[8])
  );

  // ---------------------------------------------------------------------------
  // Read pipeline
  // ---------------------------------------------------------------------------

  logic [2:0] read_valid_q;
  logic [3:0] offset_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 3'b000;
    end else begin
      read_valid_q <= {read_valid_q[1:0], request_valid_q};
    end
  end

  always_ff @(posedge clk) begin
    offset_q <= request_offset_q;
  end

  // Select and shift controls are copied, one bank select per half word and
  // one shift per group of eight output samples, because a single register
  // fanned out to 360 muxes in the next stage.
  logic [BANKS-1:0] select_q [3][2];
  logic [3:0]       shift_q  [3];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      select_q[k][0] <= first_bank;
      select_q[k][1] <= first_bank;
      shift_q[k]     <= offset_q;
    end
  end

  // Bank select straight from the macro outputs, in the cycle after the
  // read. The bank output registers it replaces had 390 ps of slack.
  logic [119:0] word [3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      word[k] = '0;
      for (int j = 0; j < BANKS; j++) begin
        word[k][59:0]   = word[k][59:0]   | ({60{select_q[k][0][j]}} & bank_rd_data[(j + k) % BANKS][59:0]);
        word[k][119:60] = word[k][119:60] | ({60{select_q[k][1][j]}} & bank_rd_data[(j + k) % BANKS][119:60]);
      end
    end
  end

  // word registers
  logic         word_clk;
  logic [119:0] word_q [3];

  gpm_clock_gate u_gate_word (
    .clk         (clk),
    .enable      (read_valid_q[0]),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    for (int k = 0; k < 3; k++) begin
      word_q[k] <= word[k];
    end
  end

  // alignment, 36 samples down to 24, in three groups of eight
  logic [359:0] span;
  logic [239:0] aligned;

  assign span = {word_q[2], word_q[1], word_q[0]};

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      logic [189:0] slice;
      logic [189:0] slice_8;
      logic [189:0] slice_4;
      logic [189:0] slice_2;
      logic [189:0] slice_1;
      slice   = 190'(span >> (80 * g));
      slice_8 = shift_q[g][3] ? {80'd0, slice[189:80]}   : slice;
      slice_4 = shift_q[g][2] ? {40'd0, slice_8[189:40]} : slice_8;
      slice_2 = shift_q[g][1] ? {20'd0, slice_4[189:20]} : slice_4;
      slice_1 = shift_q[g][0] ? {10'd0, slice_2[189:10]} : slice_2;
      aligned[80*g +: 80] = slice_1[79:0];
    end
  end

  // aligned row register
  logic         row_clk;
  logic [239:0] row_q;

  gpm_clock_gate u_gate_row (
    .clk         (clk),
    .enable      (read_valid_q[1]),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_q <= aligned;
  end

  assign rd_data_valid = read_valid_q[2];
  assign rd_data       = row_q;

endmodule
