// ----------------------------------------------------------------------------
// rmm_rotator.sv : one rotated and translated map cell coordinate
// ----------------------------------------------------------------------------

module rmm_rotator (
  input  logic        product_clk,
  input  logic        carry_save_clk,
  input  logic        rotated_clk,
  input  logic [15:0] first_operand,
  input  logic [23:0] first_digits,
  input  logic [15:0] second_operand,
  input  logic [23:0] second_digits,
  input  logic [15:0] offset,
  output logic [10:0] cell_position
);

  localparam int WIDTH = 33;

  // Each Booth row carries its sign bit inverted, which adds 2^16 at the row's
  // position. BIAS takes those 16 terms back off and adds 2^13 to round half up.
  localparam logic [WIDTH-1:0] BIAS = 33'h1_5556_2000;

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------

  function automatic logic [16:0] booth_row(input logic [15:0] operand, input logic [2:0] digit);
    logic [16:0] single;
    logic [16:0] double;
    logic [16:0] selected;
    single   = {operand[15], operand};
    double   = {operand, 1'b0};
    selected = ({17{digit[0]}} & single) | ({17{digit[1]}} & double);
    selected = selected ^ {17{digit[2]}};
    return {~selected[16], selected[15:0]};
  endfunction

  logic [WIDTH-1:0] rows [18];

  // Row order groups neighbouring weights into the same compressor
  always_comb begin
    for (int digit = 0; digit < 8; digit++) begin
      rows[digit]     = WIDTH'(booth_row(first_operand, first_digits[3*digit +: 3])) << (2 * digit);
      rows[digit + 9] = WIDTH'(booth_row(second_operand, second_digits[3*digit +: 3])) << (2 * digit);
    end

    // Negate corrections fill the free low bits of the next row
    for (int digit = 1; digit < 8; digit++) begin
      rows[digit][2*digit-2]     = first_digits[3*digit-1];
      rows[digit + 9][2*digit-2] = second_digits[3*digit-1];
    end

    rows[8]  = BIAS | (WIDTH'(first_digits[23]) << 14);
    rows[17] = WIDTH'(second_digits[23]) << 14;
  end

  // --------------------------------------------------------------------------
  // Compressor levels to six rows (edge 2)
  // --------------------------------------------------------------------------

  logic [WIDTH-1:0] level_one   [12];
  logic [WIDTH-1:0] level_two   [8];
  logic [WIDTH-1:0] level_three [6];
  logic [WIDTH-1:0] product_rows [6];

  for (genvar group = 0; group < 6; group++) begin : compress_one
    rmm_compressor #(.WIDTH(WIDTH)) compressor (
      .first  (rows[3*group]),
      .second (rows[3*group+1]),
      .third  (rows[3*group+2]),
      .sum    (level_one[2*group]),
      .carry  (level_one[2*group+1])
    );
  end

  for (genvar group = 0; group < 4; group++) begin : compress_two
    rmm_compressor #(.WIDTH(WIDTH)) compressor (
      .first  (level_one[3*group]),
      .second (level_one[3*group+1]),
      .third  (level_one[3*group+2]),
      .sum    (level_two[2*group]),
      .carry  (level_two[2*group+1])
    );
  end

  for (genvar group = 0; group < 2; group++) begin : compress_three
    rmm_compressor #(.WIDTH(WIDTH)) compressor (
      .first  (level_two[3*group]),
      .second (level_two[3*group+1]),
      .third  (level_two[3*group+2]),
      .sum    (level_three[2*group]),
      .carry  (level_three[2*group+1])
    );
  end

  assign level_three[4] = level_two[6];
  assign level_three[5] = level_two[7];

  always_ff @(posedge product_clk) begin
    product_rows <= level_three;
  end

  // --------------------------------------------------------------------------
  // Translation, carry-save form and low carry (edge 3)
  // --------------------------------------------------------------------------

  logic [WIDTH-1:0] offset_row;
  logic [WIDTH-1:0] level_four  [5];
  logic [WIDTH-1:0] level_five  [4];
  logic [WIDTH-1:0] level_six   [3];
  logic [WIDTH-1:0] level_seven [2];
  logic             low_carry_next;
  logic [13:0]      upper_rows [2];
  logic             low_carry;

  assign offset_row = {{3{offset[15]}}, offset, 14'b0};

  for (genvar group = 0; group < 2; group++) begin : compress_four
    rmm_compressor #(.WIDTH(WIDTH)) compressor (
      .first  (product_rows[3*group]),
      .second (product_rows[3*group+1]),
      .third  (product_rows[3*group+2]),
      .sum    (level_four[2*group]),
      .carry  (level_four[2*group+1])
    );
  end

  assign level_four[4] = offset_row;

  rmm_compressor #(.WIDTH(WIDTH)) compress_five (
    .first  (level_four[0]),
    .second (level_four[1]),
    .third  (level_four[2]),
    .sum    (level_five[0]),
    .carry  (level_five[1])
  );

  assign level_five[2] = level_four[3];
  assign level_five[3] = level_four[4];

  rmm_compressor #(.WIDTH(WIDTH)) compress_six (
    .first  (level_five[0]),
    .second (level_five[1]),
    .third  (level_five[2]),
    .sum    (level_six[0]),
    .carry  (level_six[1])
  );

  assign level_six[2] = level_five[3];

  rmm_compressor #(.WIDTH(WIDTH)) compress_seven (
    .first  (level_six[0]),
    .second (level_six[1]),
    .third  (level_six[2]),
    .sum    (level_seven[0]),
    .carry  (level_seven[1])
  );

  // Only bits 32 .. 19 of the sum are kept (the cell index is the rounded
  // coordinate >>> 5), so the low part is reduced to its carry here.
  assign low_carry_next = 1'(({1'b0, level_seven[0][18:0]} + {1'b0, level_seven[1][18:0]}) >> 19);

  always_ff @(posedge carry_save_clk) begin
    upper_rows[0] <= level_seven[0][32:19];
    upper_rows[1] <= level_seven[1][32:19];
    low_carry     <= low_carry_next;
  end

  // --------------------------------------------------------------------------
  // Final add, saturation and cell (edge 4)
  // --------------------------------------------------------------------------

  logic [13:0] rounded;
  logic        overflow;
  logic [10:0] cell_next;

  assign rounded   = upper_rows[0] + upper_rows[1] + {13'b0, low_carry};
  assign overflow  = (rounded[13:10] != 4'b0000) && (rounded[13:10] != 4'b1111);
  assign cell_next = overflow ? {rounded[13], {10{~rounded[13]}}} : rounded[10:0];

  always_ff @(posedge rotated_clk) begin
    cell_position <= cell_next;
  end

endmodule
