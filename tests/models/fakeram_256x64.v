// ============================================================================
// fakeram_256x64.v : plain-write simulation model of the 256x64 macro
// ============================================================================

module fakeram_256x64 (
  output reg  [63:0]  rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [63:0]  wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [63:0] storage [0:255];

  // write replaces the word, read data follows one edge later
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      storage[addr_in] <= wd_in;
    end
  end

  always @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= storage[addr_in];
    end
  end

endmodule
