// ============================================================================
// gpm_reset_tree.sv : synchronous reset port register and tree
// ============================================================================

module gpm_reset_tree (
  input  logic clk,
  input  logic rst_n,
  output logic rst_early,
  output logic rst_leaf
);

  logic port_q;
  logic early_q;
  logic leaf_q;

  // port register, then two tree stages
  always_ff @(posedge clk) begin
    port_q  <= rst_n;
    early_q <= ~port_q;
    leaf_q  <= early_q;
  end

  assign rst_early = early_q;
  assign rst_leaf  = leaf_q;

endmodule
