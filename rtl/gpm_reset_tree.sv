// ============================================================================
// gpm_reset_tree.sv : synchronous reset port register and tree
// ============================================================================

module gpm_reset_tree #(
  parameter int EARLIES = 1,
  parameter int LEAVES  = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  output logic               rst_ahead,
  output logic [EARLIES-1:0] rst_early,
  output logic [LEAVES-1:0]  rst_leaf
);

  logic               port_q;
  logic [EARLIES:0]   early_q;
  logic [LEAVES-1:0]  leaf_q;

  // Each early and leaf user takes its reset from a register of its own,
  // so that no reset net starts at one register for the whole die. The
  // last early copy feeds the leaves.
  always_ff @(posedge clk) begin
    port_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k <= EARLIES; k++) begin
      early_q[k] <= ~port_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LEAVES; k++) begin
      leaf_q[k] <= early_q[EARLIES];
    end
  end

  // rst_ahead is high from the edge at which the port register first takes
  // rst_n low, one edge before the early users see their reset, so that a
  // user can refuse input at the edge at which its reset takes effect.
  assign rst_ahead = ~port_q;
  assign rst_early = early_q[EARLIES-1:0];
  assign rst_leaf  = leaf_q;

endmodule
