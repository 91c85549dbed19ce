// ----------------------------------------------------------------------------
// rmm_window_select.sv : four of eight elements by one-hot rotation
// ----------------------------------------------------------------------------

// Output element k is source element (rotation + k) mod 8, where select is the
// one-hot code of rotation. The AND-OR form keeps the late source data behind
// a shallow gate tree, since the select is ready early.
module rmm_window_select #(
  parameter int WIDTH = 8
) (
  input  logic [8*WIDTH-1:0] source,
  input  logic [7:0]         select,
  output logic [4*WIDTH-1:0] selected
);

  always_comb begin
    selected = '0;
    for (int element = 0; element < 4; element++) begin
      for (int rotation = 0; rotation < 8; rotation++) begin
        selected[WIDTH*element +: WIDTH] |= {WIDTH{select[rotation]}} & source[WIDTH*((rotation + element) % 8) +: WIDTH];
      end
    end
  end

endmodule
