// ============================================================================
// gpm_output.sv : prediction output skid buffer
// ============================================================================

module gpm_output (
  input  logic        clk,
  input  logic        rst,

  // blend lanes
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [79:0] in_data,

  // prediction port
  output logic        pred_valid,
  input  logic        pred_ready,
  output logic [79:0] pred_data
);

  // load enables take pred_ready directly to sustain one beat a cycle
  gpm_skid #(
    .WIDTH (80)
  ) u_skid (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .hold         (1'b0),
    .hold_on_take (1'b0),
    .out_ready    (pred_ready),
    .out_valid    (pred_valid),
    .out_data     (pred_data),
    // verilator lint_off PINCONNECTEMPTY
    .occupancy    ()
    // verilator lint_on PINCONNECTEMPTY
  );

endmodule
