// ============================================================================
// gpm_interbuf.sv : inter-prediction buffer of two unit slots
// ============================================================================

module gpm_interbuf (
  input  logic         clk,
  input  logic         rst,

  input  logic         wr_valid,
  input  logic         wr_slot,
  input  logic [9:0]   wr_word,
  input  logic [127:0] wr_data,

  input  logic         rd_valid,
  input  logic         rd_slot,
  input  logic [9:0]   rd_word,
  output logic         rd_ready,
  output logic         rd_data_valid,
  output logic [127:0] rd_data
);

  // ---------------------------------------------------------------------------
  // Bank mapping
  // ---------------------------------------------------------------------------

  // Residues modulo 3 are one-hot, so that adding two of them is a single
  // AND-OR per bit. Base-4 digits are each 1 modulo 3, and the bank is the
  // residue of their sum, added in a tree.
  function automatic logic [2:0] residue_sum(input logic [2:0] a, input logic [2:0] b);
    residue_sum[0] = (a[0] & b[0]) | (a[1] & b[2]) | (a[2] & b[1]);
    residue_sum[1] = (a[0] & b[1]) | (a[1] & b[0]) | (a[2] & b[2]);
    residue_sum[2] = (a[0] & b[2]) | (a[2] & b[0]) | (a[1] & b[1]);
  endfunction

  function automatic logic [2:0] bank_of(input logic [9:0] word);
    logic [2:0] digit [5];
    for (int i = 0; i < 5; i++) begin
      digit[i] = {word[2*i+1] & ~word[2*i], ~word[2*i+1] & word[2*i], ~(word[2*i+1] ^ word[2*i])};
    end
    bank_of = residue_sum(residue_sum(residue_sum(digit[0], digit[1]), residue_sum(digit[2], digit[3])), digit[4]);
  endfunction

  // A unit has at most 768 words, and 256 is 1 modulo 3, so the words of
  // one bank differ in their low byte. The address is that byte.
  logic [2:0] rd_bank;
  logic [7:0] rd_address;

  assign rd_bank    = bank_of(rd_word);
  assign rd_address = rd_word[7:0];

  // Writes are registered with their bank, so that the bank decode of a
  // write stays out of the macro pin paths. A read of the word being written
  // meets the write on its bank and waits a cycle.
  logic         write_valid_q;
  logic         write_slot_q;
  logic [2:0]   write_bank_q;
  logic [7:0]   write_address_q;
  logic [127:0] write_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_slot_q    <= wr_slot;
    write_bank_q    <= bank_of(wr_word);
    write_address_q <= wr_word[7:0];
    write_data_q    <= wr_data;
  end

  // a write takes its bank, and a read of that bank waits
  assign rd_ready = ~(write_valid_q & (write_slot_q == rd_slot) & |(write_bank_q & rd_bank));

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  logic [5:0]   bank_ce;
  logic [5:0]   bank_we;
  logic [7:0]   bank_address [6];
  logic [127:0] bank_data [6];

  // A read that meets the write finds its bank enabled anyway, and its
  // pending bit stays clear because the bank writes.
  always_comb begin
    for (int b = 0; b < 6; b++) begin
      bank_we[b]      = write_valid_q & (write_slot_q == 1'(b / 3)) & write_bank_q[b % 3];
      bank_ce[b]      = bank_we[b] | (rd_valid & (rd_slot == 1'(b / 3)) & rd_bank[b % 3]);
      bank_address[b] = bank_we[b] ? write_address_q : rd_address;
    end
  end

  gpm_sram_256x128 u_bank0 (
    .clk     (clk),
    .ce      (bank_ce[0]),
    .we      (bank_we[0]),
    .addr    (bank_address[0]),
    .wr_data (write_data_q),
    .rd_data (bank_data[0])
  );

  gpm_sram_256x128 u_bank1 (
    .clk     (clk),
    .ce      (bank_ce[1]),
    .we      (bank_we[1]),
    .addr    (bank_address[1]),
    .wr_data (write_data_q),
    .rd_data (bank_data[1])
  );

  gpm_sram_256x128 u_bank2 (
    .clk     (clk),
    .ce      (bank_ce[2]),
    .we      (bank_we[2]),
    .addr    (bank_address[2]),
    .wr_data (write_data_q),
    .rd_data (bank_data[2])
  );

  gpm_sram_256x128 u_bank3 (
    .clk     (clk),
    .ce      (bank_ce[3]),
    .we      (bank_we[3]),
    .addr    (bank_address[3]),
    .wr_data (write_data_q),
    .rd_data (bank_data[3])
  );

  gpm_sram_256x128 u_bank4 (
    .clk     (clk),
    .ce      (bank_ce[4]),
    .we      (bank_we[4]),
    .addr    (bank_address[4]),
    .wr_data (write_data_q),
    .rd_data (bank_data[4])
  );

  gpm_sram_256x128 u_bank5 (
    .clk     (clk),
    .ce      (bank_ce[5]),
    .we      (bank_we[5]),
    .addr    (bank_address[5]),
    .wr_data (write_data_q),
    .rd_data (bank_data[5])
  );

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic [5:0]   pending_q;
  logic         rd_data_valid_q;
  logic [127:0] rd_data_q;
  logic [127:0] bank_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q       <= 6'd0;
      rd_data_valid_q <= 1'b0;
    end else begin
      pending_q       <= bank_ce & ~bank_we;
      rd_data_valid_q <= |pending_q;
    end
  end

  always_comb begin
    bank_select = '0;
    for (int b = 0; b < 6; b++) begin
      bank_select = bank_select | (pending_q[b] ? bank_data[b] : 128'd0);
    end
  end

  // the macro output is taken in the cycle after the read, never later
  always_ff @(posedge clk) begin
    if (|pending_q) begin
      rd_data_q <= bank_select;
    end
  end

  assign rd_data_valid = rd_data_valid_q;
  assign rd_data       = rd_data_q;

endmodule
