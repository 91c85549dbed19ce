// ----------------------------------------------------------------------------
// fakeram_256x128_xdisable.sv : macro model with unknown read data when disabled
// ----------------------------------------------------------------------------

// A disabled edge drives X on rd_out, as the kit's abstract model does. The
// design relies on read data holding while ce_in is low, so a bench run with
// stalls right after reads must fail on this model.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in === 1'b1) begin
      rd_out <= memory[addr_in];
      if (we_in === 1'b1) begin
        memory[addr_in] <= wd_in;
      end
    end
    else begin
      rd_out <= 'x;
    end
  end

endmodule
