// ----------------------------------------------------------------------------
// rmm_sram.sv : single-port 256 x 128 map memory wrapper
// ----------------------------------------------------------------------------

// Memory contract relied on by the lane. An enabled cycle reads the addressed
// word, and on a write cycle it returns the old word while the new one is
// stored. Read data appears after the sampling edge and holds its value while
// enable is low, as the output latch of a compiled SRAM does. The column-select
// register behind the macro therefore loads only when the pipeline advances,
// and a stall right after a read loses nothing. A replacement memory must keep
// this contract.

module rmm_sram (
  input  logic         clk,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  fakeram_256x128 macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
