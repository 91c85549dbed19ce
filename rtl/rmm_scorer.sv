// ----------------------------------------------------------------------------
// rmm_scorer.sv : increment and saturating score of one hypothesis
// ----------------------------------------------------------------------------

module rmm_scorer (
  input  logic        increment_clk,
  input  logic        accumulate_clk,
  input  logic [7:0]  cell_byte,
  input  logic        cell_enable,
  input  logic [3:0]  class_detected,
  input  logic [3:0]  class_above,
  input  logic        above_valid,
  input  logic [3:0]  class_below,
  input  logic        below_valid,
  input  logic [7:0]  bonus,
  input  logic        first,
  output logic [19:0] score
);

  // --------------------------------------------------------------------------
  // Increment (edge 7)
  // --------------------------------------------------------------------------

  logic [3:0] occupancy;
  logic [3:0] class_cell;
  logic       class_match;
  logic [8:0] with_bonus;
  logic [8:0] increment_next;
  logic [8:0] increment;

  assign occupancy  = cell_byte[3:0];
  assign class_cell = cell_byte[7:4];

  // Classes within one are found by equality with precomputed neighbours,
  // and the bonus sum runs beside the compare
  assign class_match      = (class_cell == class_detected)
                          | (above_valid & (class_cell == class_above))
                          | (below_valid & (class_cell == class_below));
  assign with_bonus       = {5'b0, occupancy} + {1'b0, bonus};
  assign increment_next   = !cell_enable ? 9'd0 : class_match ? with_bonus : {5'b0, occupancy};

  always_ff @(posedge increment_clk) begin
    increment <= increment_next;
  end

  // --------------------------------------------------------------------------
  // Accumulator (edge 8)
  // --------------------------------------------------------------------------

  logic [20:0] sum;
  logic [19:0] saturated;

  assign sum       = {1'b0, score} + {12'b0, increment};
  assign saturated = sum[20] ? 20'hF_FFFF : sum[19:0];

  always_ff @(posedge accumulate_clk) begin
    score <= first ? {11'b0, increment} : saturated;
  end

endmodule
