// ----------------------------------------------------------------------------
// rmm_stall.sv : central pipeline stall register
// ----------------------------------------------------------------------------

module rmm_stall (
  input  logic clk,
  input  logic reset,
  input  logic empty_flag,
  input  logic full_flag,
  output logic stall_q
);

  always_ff @(posedge clk) begin
    stall_q <= reset || empty_flag || full_flag;
  end

endmodule
