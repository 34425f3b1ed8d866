// ============================================================================
// gpm_scan_tb.sv : scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module gpm_scan_tb;

  localparam int CHAINS = 16;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         desc_valid = 1'b0;
  logic [63:0]  desc_data = '0;
  logic         refw_valid = 1'b0;
  logic [127:0] refw_data = '0;
  logic         recon_valid = 1'b0;
  logic [79:0]  recon_data = '0;
  logic         pred_ready = 1'b0;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  wire          desc_ready;
  wire          refw_ready;
  wire          recon_ready;
  wire          pred_valid;
  wire  [79:0]  pred_data;
  wire  [15:0]  scan_out;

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
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------- settings
  // Lengths and parities come from the netlist as +chainK_length=N and
  // +chainK_parity=P. Without them the bench measures both and checks the
  // patterns against what it measured.
  real period_ns = 5.0;
  int  limit = 4096;
  int  expected_length [CHAINS];
  int  expected_parity [CHAINS];
  bit  given [CHAINS];

  initial begin
    int longest;
    longest = -1;
    void'($value$plusargs("period_ns=%f", period_ns));
    for (int k = 0; k < CHAINS; k++) begin
      given[k] = $value$plusargs($sformatf("chain%0d_length=%%d", k), expected_length[k]) != 0;
      if (given[k] && $value$plusargs($sformatf("chain%0d_parity=%%d", k), expected_parity[k]) == 0) begin
        $fatal(1, "SCAN FAIL chain %0d: a length is given without a parity", k);
      end
      if (given[k] && expected_length[k] > longest) begin
        longest = expected_length[k];
      end
    end
    if (longest >= 0) begin
      limit = longest + CHAINS + 8;
    end
    void'($value$plusargs("limit=%d", limit));
  end

  // ---------------------------------------------------------------- clock
  initial begin
    #1;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // ---------------------------------------------------------------- history
  // Each cycle the outputs are sampled after the rising edge and the next
  // scan_in is applied, so a chain of N flip-flops returns a bit N cycles
  // after it went in.
  logic [15:0] applied [$];
  logic [15:0] observed [$];

  task automatic shift(input logic [15:0] value);
    @(negedge clk);
    observed.push_back(scan_out);
    scan_in = value;
    applied.push_back(value);
  endtask

  // ---------------------------------------------------------------- patterns
  int          walk_start;
  int          measured_length [CHAINS];
  logic        measured_parity [CHAINS];
  logic [15:0] word;
  logic [15:0] lfsr = 16'hace1;

  initial begin
    int errors;
    bit failed [CHAINS];
    int length [CHAINS];
    int parity [CHAINS];
    #2;

    // flush with zeros, which leaves each output at its chain's parity
    repeat (limit) shift('0);

    // walking 1, entering chain k k cycles after chain 0
    walk_start = applied.size();
    for (int c = 0; c < limit; c++) begin
      word = '0;
      for (int k = 0; k < CHAINS; k++) begin
        word[k] = (c == k);
      end
      shift(word);
    end

    // alternating, two phases across the chains
    for (int c = 0; c < limit; c++) begin
      for (int k = 0; k < CHAINS; k++) begin
        word[k] = ((c + k / 2) % 2) == 1;
      end
      shift(word);
    end

    // pseudo-random
    for (int c = 0; c < limit; c++) begin
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      shift(lfsr ^ 16'(c));
    end
    shift('0);

    // ------------------------------------------------------------ measure
    for (int k = 0; k < CHAINS; k++) begin
      bit found;
      found = 1'b0;
      measured_parity[k] = observed[walk_start][k];
      measured_length[k] = -1;
      for (int c = walk_start; c < walk_start + limit; c++) begin
        if (!found && observed[c][k] !== measured_parity[k]) begin
          found = 1'b1;
          measured_length[k] = c - walk_start - k;
        end
      end
      if ($isunknown(measured_parity[k])) begin
        $display("SCAN FAIL chain %0d: scan_out is unknown after %0d cycles of zeros", k, limit);
        failed[k] = 1'b1;
      end else if (!found) begin
        $display("SCAN FAIL chain %0d: the walking 1 did not come out within %0d cycles", k, limit);
        failed[k] = 1'b1;
      end else if (measured_length[k] < 0) begin
        $display("SCAN FAIL chain %0d: scan_out changed %0d cycles before the walking 1 went in", k,
                 -measured_length[k]);
        failed[k] = 1'b1;
      end else if (given[k] && (measured_length[k] != expected_length[k] ||
                                measured_parity[k] != expected_parity[k][0])) begin
        $display("SCAN FAIL chain %0d: measured length %0d parity %0d, netlist has length %0d parity %0d",
                 k, measured_length[k], measured_parity[k], expected_length[k], expected_parity[k]);
        failed[k] = 1'b1;
      end
      length[k] = given[k] ? expected_length[k] : measured_length[k];
      parity[k] = given[k] ? expected_parity[k] : int'(measured_parity[k]);
    end

    // ------------------------------------------------------------ compare
    // Every output bit from the first full chain length on must be the
    // input bit of length cycles before, inverted where the parity is odd.
    for (int k = 0; k < CHAINS; k++) begin
      int misses;
      if (length[k] < 0 || $isunknown(measured_parity[k])) begin
        continue;
      end
      misses = 0;
      for (int c = length[k]; c < observed.size(); c++) begin
        logic expected;
        expected = applied[c - length[k]][k] ^ parity[k][0];
        if (observed[c][k] !== expected) begin
          if (misses < 4) begin
            $display("SCAN FAIL chain %0d: cycle %0d scan_out %b, expected %b (scan_in of cycle %0d)",
                     k, c, observed[c][k], expected, c - length[k]);
          end
          misses++;
        end
      end
      if (misses > 0) begin
        $display("SCAN FAIL chain %0d: %0d of %0d output bits differ", k, misses, observed.size() - length[k]);
        failed[k] = 1'b1;
      end
      $display("scan: chain %2d length %5d parity %0d %s", k, length[k], parity[k],
               misses == 0 ? "ok" : "FAIL");
    end

    errors = 0;
    foreach (failed[k]) begin
      errors += int'(failed[k]);
    end
    if (errors > 0) begin
      $fatal(1, "SCAN FAIL %0d of %0d chains", errors, CHAINS);
    end
    $display("SCAN PASS %0d chains, %0d cycles", CHAINS, observed.size());
    $finish;
  end

  // ---------------------------------------------------------------- watchdog
  initial begin
    #1;
    wait (limit > 0);
    #(period_ns * (4.0 * limit + 100.0));
    $fatal(1, "SCAN FAIL watchdog: the patterns did not finish");
  end

endmodule
