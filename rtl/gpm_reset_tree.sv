// ============================================================================
// gpm_reset_tree.sv : synchronous reset port register and tree
// ============================================================================

module gpm_reset_tree #(
  parameter int LEAVES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic              rst_early,
  output logic [LEAVES-1:0] rst_leaf
);

  logic              port_q;
  logic              early_q;
  logic [LEAVES-1:0] leaf_q;

  // port register, then two tree stages
  always_ff @(posedge clk) begin
    port_q  <= rst_n;
    early_q <= ~port_q;
  end

  // One leaf register per unit, so that each unit's reset net starts at
  // its own register rather than at one register for the whole die.
  always_ff @(posedge clk) begin
    for (int k = 0; k < LEAVES; k++) begin
      leaf_q[k] <= early_q;
    end
  end

  assign rst_early = early_q;
  assign rst_leaf  = leaf_q;

endmodule
