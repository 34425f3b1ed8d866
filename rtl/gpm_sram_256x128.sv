// ============================================================================
// gpm_sram_256x128.sv : 256x128 single-port SRAM wrapper
// ============================================================================

module gpm_sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wr_data,
  output logic [127:0] rd_data
);

  fakeram_256x128 u_macro (
    .rd_out  (rd_data),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wr_data),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
