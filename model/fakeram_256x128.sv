// ----------------------------------------------------------------------------
// fakeram_256x128.sv : behavioural model of the map SRAM macro
// ----------------------------------------------------------------------------

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  // Unknown controls spoil the read data, and the stored words they could reach
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1) begin
      rd_out <= memory[addr_in];
      if ($isunknown(addr_in) && we_in !== 1'b0) begin
        for (int word = 0; word < 256; word++) begin
          memory[word] <= 'x;
        end
      end
      else if (we_in === 1'b1) begin
        memory[addr_in] <= wd_in;
      end
      else if (we_in !== 1'b0) begin
        memory[addr_in] <= 'x;
      end
    end
    else if (ce_in !== 1'b0) begin
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        for (int word = 0; word < 256; word++) begin
          memory[word] <= 'x;
        end
      end
    end
  end

endmodule
