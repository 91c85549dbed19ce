// ----------------------------------------------------------------------------
// rmm_lane.sv : one rotation lane with map replica and scorers
// ----------------------------------------------------------------------------

module rmm_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         stall_q,
  input  logic         det_valid,
  input  logic         det_first,
  input  logic         det_last,
  input  logic [15:0]  det_x,
  input  logic [15:0]  det_y,
  input  logic [3:0]   det_rcs,
  input  logic [15:0]  pose_cos,
  input  logic [15:0]  pose_sin,
  input  logic [15:0]  pose_tx,
  input  logic [15:0]  pose_ty,
  input  logic [7:0]   bonus,
  input  logic         gate_inlier,
  input  logic         map_valid,
  input  logic [9:0]   map_patch,
  input  logic [127:0] map_data,
  input  logic         readout_entry,
  input  logic [2:0]   readout_pair,
  output logic [39:0]  readout_data,
  output logic         pass_done,
  output logic         busy
);

  // Negative flag of each Booth digit
  localparam logic [23:0] NEGATIVE_FLAGS = 24'h92_4924;

  // ==========================================================================
  // Stage enables
  // ==========================================================================

  logic advance;
  logic transfer;
  logic control_enable;
  logic operand_pose_enable;
  logic product_enable;
  logic product_pose_enable;
  logic carry_save_enable;
  logic carry_save_pose_enable;
  logic rotated_enable;
  logic rotated_pose_enable;
  logic map_enable;
  logic address_enable;
  logic address_pose_enable;
  logic column_enable;
  logic column_pose_enable;
  logic increment_enable;
  logic accumulate_enable;
  logic result_zero_enable;
  logic result_one_enable;

  logic operand_valid;
  logic operand_first;
  logic operand_last;
  logic product_valid;
  logic product_first;
  logic product_last;
  logic carry_save_valid;
  logic carry_save_first;
  logic carry_save_last;
  logic rotated_valid;
  logic rotated_first;
  logic rotated_last;
  logic address_valid;
  logic address_first;
  logic address_last;
  logic column_valid;
  logic column_first;
  logic column_last;
  logic increment_valid;
  logic increment_first;
  logic increment_last;
  logic accumulate_valid;
  logic accumulate_last;
  logic write_pointer;

  assign advance                = !stall_q;
  assign transfer               = advance & accumulate_valid & accumulate_last;
  assign control_enable         = advance | reset;
  assign operand_pose_enable    = advance & det_valid & det_first;
  assign product_enable         = advance & operand_valid;
  assign product_pose_enable    = advance & operand_valid & operand_first;
  assign carry_save_enable      = advance & product_valid;
  assign carry_save_pose_enable = advance & product_valid & product_first;
  assign rotated_enable         = advance & carry_save_valid;
  assign rotated_pose_enable    = advance & carry_save_valid & carry_save_first;
  assign map_enable             = advance & map_valid;
  assign address_enable         = advance & rotated_valid;
  assign address_pose_enable    = advance & rotated_valid & rotated_first;
  assign column_enable          = advance & address_valid;
  assign column_pose_enable     = advance & address_valid & address_first;
  assign increment_enable       = advance & column_valid;
  assign accumulate_enable      = advance & increment_valid;
  assign result_zero_enable     = transfer & !write_pointer;
  assign result_one_enable      = transfer & write_pointer;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic control_clk;
  logic operand_clk;
  logic operand_pose_clk;
  logic product_clk;
  logic product_pose_clk;
  logic carry_save_clk;
  logic carry_save_pose_clk;
  logic rotated_clk;
  logic rotated_pose_clk;
  logic map_clk;
  logic address_clk;
  logic address_pose_clk;
  logic column_clk;
  logic column_low_clk;
  logic column_high_clk;
  logic column_pose_clk;
  logic increment_clk;
  logic accumulate_clk;
  logic result_zero_clk;
  logic result_one_clk;

  rmm_clock_gate control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  rmm_clock_gate operand_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  rmm_clock_gate operand_pose_gate (
    .clk         (clk),
    .enable      (operand_pose_enable),
    .test_enable (scan_en),
    .gated_clk   (operand_pose_clk)
  );

  rmm_clock_gate product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  rmm_clock_gate product_pose_gate (
    .clk         (clk),
    .enable      (product_pose_enable),
    .test_enable (scan_en),
    .gated_clk   (product_pose_clk)
  );

  rmm_clock_gate carry_save_gate (
    .clk         (clk),
    .enable      (carry_save_enable),
    .test_enable (scan_en),
    .gated_clk   (carry_save_clk)
  );

  rmm_clock_gate carry_save_pose_gate (
    .clk         (clk),
    .enable      (carry_save_pose_enable),
    .test_enable (scan_en),
    .gated_clk   (carry_save_pose_clk)
  );

  rmm_clock_gate rotated_gate (
    .clk         (clk),
    .enable      (rotated_enable),
    .test_enable (scan_en),
    .gated_clk   (rotated_clk)
  );

  rmm_clock_gate rotated_pose_gate (
    .clk         (clk),
    .enable      (rotated_pose_enable),
    .test_enable (scan_en),
    .gated_clk   (rotated_pose_clk)
  );

  rmm_clock_gate map_gate (
    .clk         (clk),
    .enable      (map_enable),
    .test_enable (scan_en),
    .gated_clk   (map_clk)
  );

  rmm_clock_gate address_gate (
    .clk         (clk),
    .enable      (address_enable),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  rmm_clock_gate address_pose_gate (
    .clk         (clk),
    .enable      (address_pose_enable),
    .test_enable (scan_en),
    .gated_clk   (address_pose_clk)
  );

  rmm_clock_gate column_gate (
    .clk         (clk),
    .enable      (column_enable),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  // One gate per bank pair, placed in that pair's pin channel
  rmm_clock_gate column_low_gate (
    .clk         (clk),
    .enable      (column_enable),
    .test_enable (scan_en),
    .gated_clk   (column_low_clk)
  );

  rmm_clock_gate column_high_gate (
    .clk         (clk),
    .enable      (column_enable),
    .test_enable (scan_en),
    .gated_clk   (column_high_clk)
  );

  rmm_clock_gate column_pose_gate (
    .clk         (clk),
    .enable      (column_pose_enable),
    .test_enable (scan_en),
    .gated_clk   (column_pose_clk)
  );

  rmm_clock_gate increment_gate (
    .clk         (clk),
    .enable      (increment_enable),
    .test_enable (scan_en),
    .gated_clk   (increment_clk)
  );

  rmm_clock_gate accumulate_gate (
    .clk         (clk),
    .enable      (accumulate_enable),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  rmm_clock_gate result_zero_gate (
    .clk         (clk),
    .enable      (result_zero_enable),
    .test_enable (scan_en),
    .gated_clk   (result_zero_clk)
  );

  rmm_clock_gate result_one_gate (
    .clk         (clk),
    .enable      (result_one_enable),
    .test_enable (scan_en),
    .gated_clk   (result_one_clk)
  );

  // ==========================================================================
  // Control pipeline
  // ==========================================================================

  logic [1:0] map_bank;
  logic [3:0] write_request_next;
  logic [3:0] write_request;

  assign map_bank           = {map_patch[5], map_patch[0]};
  assign write_request_next = {4{map_valid}} & (4'b0001 << map_bank);

  always_ff @(posedge control_clk) begin
    if (reset) begin
      operand_valid    <= 1'b0;
      product_valid    <= 1'b0;
      carry_save_valid <= 1'b0;
      rotated_valid    <= 1'b0;
      address_valid    <= 1'b0;
      column_valid     <= 1'b0;
      increment_valid  <= 1'b0;
      accumulate_valid <= 1'b0;
      write_request    <= 4'b0000;
      write_pointer    <= 1'b0;
    end
    else begin
      operand_valid    <= det_valid;
      product_valid    <= operand_valid;
      carry_save_valid <= product_valid;
      rotated_valid    <= carry_save_valid;
      address_valid    <= rotated_valid;
      column_valid     <= address_valid;
      increment_valid  <= column_valid;
      accumulate_valid <= increment_valid;
      write_request    <= write_request_next;
      write_pointer    <= write_pointer ^ (accumulate_valid & accumulate_last);
    end
  end

  always_ff @(posedge control_clk) begin
    operand_first    <= det_first;
    operand_last     <= det_last;
    product_first    <= operand_first;
    product_last     <= operand_last;
    carry_save_first <= product_first;
    carry_save_last  <= product_last;
    rotated_first    <= carry_save_first;
    rotated_last     <= carry_save_last;
    address_first    <= rotated_first;
    address_last     <= rotated_last;
    column_first     <= address_first;
    column_last      <= address_last;
    increment_first  <= column_first;
    increment_last   <= column_last;
    accumulate_last  <= increment_last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_done <= 1'b0;
    end
    else begin
      pass_done <= transfer;
    end
  end

  assign busy = operand_valid | product_valid | carry_save_valid | rotated_valid
              | address_valid | column_valid | increment_valid | accumulate_valid
              | (write_request != 4'b0000);

  // ==========================================================================
  // Pass parameters
  // ==========================================================================

  logic [23:0] cos_digits_next;
  logic [23:0] sin_digits_next;
  logic [23:0] operand_cos_digits;
  logic [23:0] operand_sin_digits;
  logic [23:0] operand_sin_negated;
  logic [15:0] operand_tx;
  logic [15:0] operand_ty;
  logic [7:0]  operand_bonus;
  logic [15:0] product_tx;
  logic [15:0] product_ty;
  logic [7:0]  product_bonus;
  logic [7:0]  carry_save_bonus;
  logic [7:0]  rotated_bonus;
  logic [7:0]  address_bonus;
  logic [7:0]  column_bonus;

  // Booth coding on load keeps it off the product stage
  rmm_booth_encoder cos_encoder (
    .value  (pose_cos),
    .digits (cos_digits_next)
  );

  rmm_booth_encoder sin_encoder (
    .value  (pose_sin),
    .digits (sin_digits_next)
  );

  always_ff @(posedge operand_pose_clk) begin
    operand_cos_digits <= cos_digits_next;
    operand_sin_digits <= sin_digits_next;
    operand_tx         <= pose_tx;
    operand_ty         <= pose_ty;
    operand_bonus      <= bonus;
  end

  always_ff @(posedge product_pose_clk) begin
    product_tx    <= operand_tx;
    product_ty    <= operand_ty;
    product_bonus <= operand_bonus;
  end

  always_ff @(posedge carry_save_pose_clk) begin
    carry_save_bonus <= product_bonus;
  end

  always_ff @(posedge rotated_pose_clk) begin
    rotated_bonus <= carry_save_bonus;
  end

  always_ff @(posedge address_pose_clk) begin
    address_bonus <= rotated_bonus;
  end

  always_ff @(posedge column_pose_clk) begin
    column_bonus <= address_bonus;
  end

  // ==========================================================================
  // Operand and rotation (edges 1 to 4)
  // ==========================================================================

  logic [15:0] operand_x;
  logic [15:0] operand_y;
  logic [3:0]  operand_rcs;
  logic [3:0]  product_rcs;
  logic [3:0]  carry_save_rcs;
  logic [3:0]  rotated_rcs;
  logic [10:0] rotated_x;
  logic [10:0] rotated_y;

  always_ff @(posedge operand_clk) begin
    operand_x   <= det_x;
    operand_y   <= det_y;
    operand_rcs <= det_rcs;
  end

  always_ff @(posedge product_clk) begin
    product_rcs <= operand_rcs;
  end

  always_ff @(posedge carry_save_clk) begin
    carry_save_rcs <= product_rcs;
  end

  always_ff @(posedge rotated_clk) begin
    rotated_rcs <= carry_save_rcs;
  end

  // x: cos * x - sin * y + tx
  assign operand_sin_negated = operand_sin_digits ^ NEGATIVE_FLAGS;

  rmm_rotator rotator_x (
    .product_clk    (product_clk),
    .carry_save_clk (carry_save_clk),
    .rotated_clk    (rotated_clk),
    .first_operand  (operand_x),
    .first_digits   (operand_cos_digits),
    .second_operand (operand_y),
    .second_digits  (operand_sin_negated),
    .offset         (product_tx),
    .cell_position  (rotated_x)
  );

  // y: sin * x + cos * y + ty
  rmm_rotator rotator_y (
    .product_clk    (product_clk),
    .carry_save_clk (carry_save_clk),
    .rotated_clk    (rotated_clk),
    .first_operand  (operand_x),
    .first_digits   (operand_sin_digits),
    .second_operand (operand_y),
    .second_digits  (operand_cos_digits),
    .offset         (product_ty),
    .cell_position  (rotated_y)
  );

  // ==========================================================================
  // Map word (edge 4)
  // ==========================================================================

  logic [7:0]   map_address;
  logic [127:0] map_word;

  always_ff @(posedge map_clk) begin
    map_address <= {map_patch[9:6], map_patch[4:1]};
    map_word    <= map_data;
  end

  // ==========================================================================
  // Window and bank addresses (sampled by the memories at edge 5)
  // ==========================================================================

  logic [3:0] x_inside;
  logic [3:0] y_inside;
  logic [2:0] column_base;
  logic [2:0] row_base;
  logic [1:0] x_needed;
  logic [1:0] y_needed;
  logic [3:0] x_even_half;
  logic [3:0] x_odd_half;
  logic [3:0] y_even_half;
  logic [3:0] y_odd_half;
  logic [3:0] read_request;
  logic [7:0] read_address [4];
  logic [7:0] column_select_next;

  rmm_window_axis window_x (
    .position  (rotated_x),
    .in_map    (x_inside),
    .base      (column_base),
    .needed    (x_needed),
    .even_half (x_even_half),
    .odd_half  (x_odd_half)
  );

  rmm_window_axis window_y (
    .position  (rotated_y),
    .in_map    (y_inside),
    .base      (row_base),
    .needed    (y_needed),
    .even_half (y_even_half),
    .odd_half  (y_odd_half)
  );

  // Bank 2q + p holds the patches of y parity q and x parity p
  assign read_address[0] = {y_even_half, x_even_half};
  assign read_address[1] = {y_even_half, x_odd_half};
  assign read_address[2] = {y_odd_half, x_even_half};
  assign read_address[3] = {y_odd_half, x_odd_half};

  assign read_request[0] = rotated_valid & y_needed[0] & x_needed[0];
  assign read_request[1] = rotated_valid & y_needed[0] & x_needed[1];
  assign read_request[2] = rotated_valid & y_needed[1] & x_needed[0];
  assign read_request[3] = rotated_valid & y_needed[1] & x_needed[1];

  assign column_select_next = 8'b0000_0001 << column_base;

  // Reads and writes reach the pins in the same stage, so they never meet
  assert property (@(posedge clk) disable iff (reset) (read_request & write_request) == 4'b0000);

  // ==========================================================================
  // Memories
  // ==========================================================================

  logic [3:0]   memory_enable;
  logic [127:0] read_data [4];

  assign memory_enable = (read_request | write_request) & {4{advance & !scan_en}};

  for (genvar bank = 0; bank < 4; bank++) begin : banks
    logic [7:0] address;

    assign address = write_request[bank] ? map_address : read_address[bank];

    rmm_sram memory (
      .clk          (clk),
      .enable       (memory_enable[bank]),
      .write_enable (write_request[bank]),
      .address      (address),
      .write_data   (map_word),
      .read_data    (read_data[bank])
    );
  end

  // ==========================================================================
  // Detection side information (edge 5)
  // ==========================================================================

  logic       address_inlier;
  logic [3:0] address_rcs;
  logic [3:0] address_x_inside;
  logic [3:0] address_y_inside;
  logic [2:0] address_row_base;
  logic [7:0] address_column_select [2];

  // The column select is registered once per bank pair, next to its macros
  always_ff @(posedge address_clk) begin
    address_inlier           <= gate_inlier;
    address_rcs              <= rotated_rcs;
    address_x_inside         <= x_inside;
    address_y_inside         <= y_inside;
    address_row_base         <= row_base;
    address_column_select[0] <= column_select_next;
    address_column_select[1] <= column_select_next;
  end

  // ==========================================================================
  // Column select next to the macros (edge 6)
  // ==========================================================================

  logic [127:0] column_low_next;
  logic [127:0] column_high_next;
  logic [127:0] column_low;
  logic [127:0] column_high;
  logic         column_inlier;
  logic [3:0]   column_rcs;
  logic [3:0]   column_class_above;
  logic         column_above_valid;
  logic [3:0]   column_class_below;
  logic         column_below_valid;
  logic [3:0]   column_x_inside;
  logic [3:0]   column_y_inside;
  logic [7:0]   column_row_select;

  // Row v of a pair is bytes 4v .. 4v+3 of both banks, even bank first
  for (genvar row = 0; row < 4; row++) begin : column_selects
    rmm_window_select #(.WIDTH(8)) low_select (
      .source   ({read_data[1][32*row +: 32], read_data[0][32*row +: 32]}),
      .select   (address_column_select[0]),
      .selected (column_low_next[32*row +: 32])
    );

    rmm_window_select #(.WIDTH(8)) high_select (
      .source   ({read_data[3][32*row +: 32], read_data[2][32*row +: 32]}),
      .select   (address_column_select[1]),
      .selected (column_high_next[32*row +: 32])
    );
  end

  always_ff @(posedge column_low_clk) begin
    column_low <= column_low_next;
  end

  always_ff @(posedge column_high_clk) begin
    column_high <= column_high_next;
  end

  always_ff @(posedge column_clk) begin
    column_inlier      <= address_inlier;
    column_rcs         <= address_rcs;
    column_class_above <= address_rcs + 4'd1;
    column_above_valid <= address_rcs != 4'd15;
    column_class_below <= address_rcs - 4'd1;
    column_below_valid <= address_rcs != 4'd0;
    column_x_inside    <= address_x_inside;
    column_y_inside    <= address_y_inside;
    column_row_select  <= 8'b0000_0001 << address_row_base;
  end

  // ==========================================================================
  // Row select and scorers (edges 7 and 8)
  // ==========================================================================

  logic [127:0] window;
  logic [319:0] scores;

  rmm_window_select #(.WIDTH(32)) row_select (
    .source   ({column_high, column_low}),
    .select   (column_row_select),
    .selected (window)
  );

  // Scorer 4l + k reads window cell (k, l), offset (k - 2, l - 2)
  for (genvar row = 0; row < 4; row++) begin : score_rows
    for (genvar column = 0; column < 4; column++) begin : score_columns
      localparam int INDEX = 4 * row + column;

      logic cell_enable;

      assign cell_enable = column_x_inside[column] & column_y_inside[row] & column_inlier;

      rmm_scorer scorer (
        .increment_clk  (increment_clk),
        .accumulate_clk (accumulate_clk),
        .cell_byte      (window[8*INDEX +: 8]),
        .cell_enable    (cell_enable),
        .class_detected (column_rcs),
        .class_above    (column_class_above),
        .above_valid    (column_above_valid),
        .class_below    (column_class_below),
        .below_valid    (column_below_valid),
        .bonus          (column_bonus),
        .first          (increment_first),
        .score          (scores[20*INDEX +: 20])
      );
    end
  end

  // ==========================================================================
  // Result entries and readout (edge 9)
  // ==========================================================================

  logic [319:0] result_zero;
  logic [319:0] result_one;
  logic [319:0] readout_scores;

  always_ff @(posedge result_zero_clk) begin
    result_zero <= scores;
  end

  always_ff @(posedge result_one_clk) begin
    result_one <= scores;
  end

  assign readout_scores = readout_entry ? result_one : result_zero;

  always_ff @(posedge clk) begin
    readout_data <= readout_scores[40*readout_pair +: 40];
  end

endmodule
