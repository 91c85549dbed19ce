// ----------------------------------------------------------------------------
// rmm_window_axis.sv : window patches and position flags along one axis
// ----------------------------------------------------------------------------

// The window spans cells position-2 .. position+1, which fall into the patch pair
// left_patch and left_patch + 1. Outputs are indexed by patch parity, which is
// the bank parity along this axis.
module rmm_window_axis (
  input  logic [10:0] position,
  output logic [3:0]  in_map,
  output logic [2:0]  base,
  output logic [1:0]  needed,
  output logic [3:0]  even_half,
  output logic [3:0]  odd_half
);

  logic [9:0] cell_patch;
  logic [9:0] left_patch;
  logic [9:1] right_patch;
  logic [1:0] offset;
  logic       left_inside;
  logic       right_inside;
  logic       right_used;

  // Patch pair, without a serial decrement and increment
  assign cell_patch  = {position[10], position[10:2]};
  assign left_patch  = cell_patch - {9'b0, ~position[1]};
  assign right_patch = 9'((cell_patch + {9'b0, position[1]}) >> 1);
  assign offset      = {~position[1], position[0]};

  // Patches outside the map are never read
  assign left_inside  = left_patch[9:5] == 5'b00000;
  assign right_inside = right_patch[9:5] == 5'b00000;
  assign right_used   = offset != 2'b00;

  // Cell flags in window order
  assign in_map[0] = left_inside;
  assign in_map[1] = (offset == 2'd3) ? right_inside : left_inside;
  assign in_map[2] = offset[1] ? right_inside : left_inside;
  assign in_map[3] = right_used ? right_inside : left_inside;

  // Rotation of the eight bytes or rows of a patch pair
  assign base = {left_patch[0], offset};

  // Bank per parity
  assign needed[0] = left_patch[0] ? (right_inside & right_used) : left_inside;
  assign needed[1] = left_patch[0] ? left_inside : (right_inside & right_used);
  assign even_half = left_patch[0] ? right_patch[4:1] : left_patch[4:1];
  assign odd_half  = left_patch[0] ? left_patch[4:1] : right_patch[4:1];

endmodule
