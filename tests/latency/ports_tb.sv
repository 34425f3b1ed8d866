// ============================================================================
// ports_tb.sv : idle readies and early acceptance at the ports
// ============================================================================

`timescale 1ns/1ps

module ports_tb;

  parameter int LANES = 8;

  // ---------------------------------------------------------------- limits
  localparam int WINDOW_BEATS  = 1152;
  localparam int OFFER_CYCLES  = 64;
  localparam int WRITE_TIMEOUT = 20000;
  localparam int EARLY_RETURN  = 2;
  localparam int HELD_WINDOW   = 2;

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
    .pred_ready  (1'b1),
    .pred_data   (pred_data),
    .scan_en     (1'b0),
    .scan_in     (16'h0000),
    .scan_out    (scan_out)
  );

  int taken;
  int waited;
  int failures;

  task automatic tick();
    #0.34 clk = 1'b1;
    #0.34 clk = 1'b0;
  endtask

  task automatic expect_true(input bit condition, input string what);
    if (!condition) begin
      $display("PORTS CHECK FAIL: %s", what);
      failures++;
    end
  endtask

  initial begin
    clk         = 1'b0;
    rst_n       = 1'b0;
    desc_valid  = 1'b0;
    desc_data   = '0;
    refw_valid  = 1'b0;
    refw_data   = '0;
    recon_valid = 1'b0;
    recon_data  = '0;
    failures    = 0;

    // reset
    repeat (6) tick();
    rst_n = 1'b1;
    repeat (8) tick();

    // idle readies
    $display("lanes %0d: idle readies desc %b refw %b recon %b", LANES, desc_ready, refw_ready, recon_ready);
    expect_true(desc_ready === 1'b1 && refw_ready === 1'b1 && recon_ready === 1'b1, "a ready is low when idle");

    // return beats before their descriptor
    taken = 0;
    recon_valid = 1'b1;
    repeat (OFFER_CYCLES) begin
      if (recon_ready === 1'b1) taken++;
      tick();
    end
    recon_valid = 1'b0;
    $display("lanes %0d: return beats taken with no descriptor %0d, recon_ready then %b", LANES, taken,
             recon_ready);
    expect_true(taken <= EARLY_RETURN, "more than two return beats taken before a descriptor");
    expect_true(recon_ready === 1'b0, "recon_ready high with return beats waiting");

    // complete window 0
    waited = 0;
    refw_valid = 1'b1;
    for (int beat = 0; beat < WINDOW_BEATS; beat++) begin
      refw_data      = '0;
      refw_data[120] = 1'b0;
      refw_data[121] = (beat == 0);
      while (refw_ready !== 1'b1 && waited < WRITE_TIMEOUT) begin
        tick();
        waited++;
      end
      tick();
    end
    refw_valid = 1'b0;
    repeat (8) tick();
    $display("lanes %0d: window 0 written with %0d wait cycles, refw_ready then %b", LANES, waited, refw_ready);
    expect_true(waited < WRITE_TIMEOUT, "window 0 write did not finish");
    expect_true(refw_ready === 1'b1, "refw_ready low after a complete window");

    // first beat for held window 0
    taken = 0;
    refw_valid = 1'b1;
    refw_data = '0;
    refw_data[121] = 1'b1;
    repeat (OFFER_CYCLES) begin
      if (refw_ready === 1'b1) taken++;
      tick();
      refw_data[121] = 1'b0;
    end
    refw_valid = 1'b0;
    $display("lanes %0d: window beats taken after a first beat for held window 0 %0d, refw_ready then %b", LANES,
             taken, refw_ready);
    expect_true(taken == HELD_WINDOW, "held window first beat not taken with exactly one more beat");
    expect_true(refw_ready === 1'b0, "refw_ready high with a held window's first beat waiting");

    if (failures != 0) $error("%0d port checks failed", failures);
    $display("PORTS %s lanes %0d", (failures == 0) ? "PASS" : "FAIL", LANES);
    $finish;
  end

endmodule
