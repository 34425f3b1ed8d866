// ============================================================================
// gpm_skid.sv : two-entry skid buffer with registered ready
// ============================================================================

module gpm_skid #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,

  // input side
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic             hold,
  input  logic             hold_on_take,

  // output side
  input  logic             out_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic [1:0]       occupancy
);

  logic             ready_q;
  logic             main_valid_q;
  logic [WIDTH-1:0] main_data_q;
  logic             skid_valid_q;
  logic [WIDTH-1:0] skid_data_q;

  logic take;
  logic main_free;
  logic main_load;
  logic main_from_skid;
  logic skid_load;
  logic main_valid_next;
  logic skid_valid_next;
  logic ready_next;

  // transfer decisions
  assign take            = in_valid & ready_q;
  assign main_free       = ~main_valid_q | out_ready;
  assign main_from_skid  = main_free & skid_valid_q;
  assign main_load       = main_free & (skid_valid_q | take);
  assign skid_load       = take & ~main_free;
  assign main_valid_next = main_free ? (skid_valid_q | take) : 1'b1;
  assign skid_valid_next = main_free ? 1'b0 : (skid_valid_q | take);

  // hold stops intake from the next cycle, hold_on_take once a beat is taken
  assign ready_next = ~skid_valid_next & ~hold & ~(hold_on_take & take);

  // handshake registers
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q      <= 1'b0;
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      ready_q      <= ready_next;
      main_valid_q <= main_valid_next;
      skid_valid_q <= skid_valid_next;
    end
  end

  // data registers
  always_ff @(posedge clk) begin
    if (main_load) begin
      main_data_q <= main_from_skid ? skid_data_q : in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_data_q <= in_data;
    end
  end

  assign in_ready  = ready_q;
  assign out_valid = main_valid_q;
  assign out_data  = main_data_q;
  assign occupancy = {main_valid_q & skid_valid_q, main_valid_q ^ skid_valid_q};

endmodule
