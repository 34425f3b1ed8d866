// ============================================================================
// gpm_clock_gate.sv : integrated clock gate wrapper
// ============================================================================

module gpm_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  // reset opens the gate so gated registers see it
  logic open_request;

  assign open_request = enable | reset;

  ICGx1_ASAP7_75t_L u_cell (
    .GCLK (gated_clk),
    .ENA  (open_request),
    .SE   (test_enable),
    .CLK  (clk)
  );

endmodule
