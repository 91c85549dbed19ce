// ----------------------------------------------------------------------------
// icg_abstract.sv : clock gate cell as a plain clock
// ----------------------------------------------------------------------------
// The enable is kept so that it stays a point of its own. Gated registers
// are then proved through their data and their gate's enable apart.

module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  (* keep *) input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule
