// ============================================================================
// gpm_xcheck_tb.sv : control outputs known after reset from X
// ============================================================================

`timescale 1ns/1ps

module gpm_xcheck_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         desc_valid = 1'b0;
  logic [63:0]  desc_data = '0;
  logic         refw_valid = 1'b0;
  logic [127:0] refw_data = '0;
  logic         recon_valid = 1'b0;
  logic [79:0]  recon_data = '0;
  logic         pred_ready = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire          desc_ready;
  wire          refw_ready;
  wire          recon_ready;
  wire          pred_valid;
  wire  [79:0]  pred_data;
  wire  [15:0]  scan_out;
  int           errors = 0;

  always #0.34 clk = ~clk;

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

  // control outputs checked every cycle after reset has acted
  task automatic check_known(input string when);
    if ($isunknown({desc_ready, refw_ready, recon_ready, pred_valid, scan_out})) begin
      $display("XCHECK FAIL %s: desc_ready=%b refw_ready=%b recon_ready=%b pred_valid=%b scan_out=%h",
               when, desc_ready, refw_ready, recon_ready, pred_valid, scan_out);
      errors++;
    end
  endtask

  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // idle after reset with the sink stalled
    repeat (8) @(negedge clk);
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(negedge clk);
      check_known($sformatf("idle cycle %0d", cycle));
    end

    // a configuration packet and packets of the ignored types, sink ready
    pred_ready = 1'b1;
    desc_valid = 1'b1;
    desc_data = 64'h0000_0000_0000_0061;
    @(posedge clk);
    while (!desc_ready) @(posedge clk);
    desc_data = 64'h0000_0000_0000_0002;
    @(posedge clk);
    while (!desc_ready) @(posedge clk);
    @(negedge clk);
    desc_valid = 1'b0;
    for (int cycle = 0; cycle < 50; cycle++) begin
      @(negedge clk);
      check_known($sformatf("after packets cycle %0d", cycle));
    end

    if (errors == 0) begin
      $display("XCHECK PASS");
    end
    else begin
      $display("XCHECK FAIL: %0d cycles with an unknown control output", errors);
      $error("unknown control output after reset");
    end
    $finish;
  end

endmodule
