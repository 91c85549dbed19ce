// ----------------------------------------------------------------------------
// rmm_fifo.sv : four-entry stream FIFO with gated entries
// ----------------------------------------------------------------------------

module rmm_fifo #(
  parameter int WIDTH = 85
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,

  output logic [WIDTH-1:0] head_data,
  output logic [2:0]       count,
  output logic [2:0]       count_next
);

  // --------------------------------------------------------------------------
  // Pointers and occupancy
  // --------------------------------------------------------------------------

  logic [1:0] write_pointer;
  logic [1:0] read_pointer;

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 3'd1;
    end
    if (pop && !push) begin
      count_next = count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end
    else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count_next;
    end
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  logic [WIDTH-1:0] entries [4];

  for (genvar entry = 0; entry < 4; entry++) begin : storage
    logic             write_clock;
    logic [WIDTH-1:0] word;

    rmm_clock_gate write_gate (
      .clk         (clk),
      .enable      (push && write_pointer == entry),
      .test_enable (scan_en),
      .gated_clk   (write_clock)
    );

    always_ff @(posedge write_clock) begin
      word <= push_data;
    end

    assign entries[entry] = word;
  end

  assign head_data = entries[read_pointer];

endmodule
