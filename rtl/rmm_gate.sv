// ----------------------------------------------------------------------------
// rmm_gate.sv : four-stage ego-velocity gate
// ----------------------------------------------------------------------------

module rmm_gate (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        stall_q,

  // Issue register
  input  logic        det_valid,
  input  logic        det_first,
  input  logic [15:0] det_doppler,
  input  logic [15:0] det_cos,
  input  logic [15:0] det_sin,

  // Pending parameter set, taken as the first detection of a pass issues
  input  logic        parameter_load,
  input  logic [15:0] pending_vx,
  input  logic [15:0] pending_vy,
  input  logic [15:0] pending_threshold,

  output logic        gate_inlier,
  output logic        inlier_event
);

  // --------------------------------------------------------------------------
  // Arithmetic
  // --------------------------------------------------------------------------
  // The sum vx*cos + vy*sin + doppler*2^14 + 2^13 is built modulo 2^33, which
  // holds every value it can take. Its bits 32:14 are then doppler - pred.
  // VX and VY are radix-4 Booth coded as they load, so that each stage-1 row
  // is a selected multiple of the detection's cosine or sine.

  localparam int ONE      = 0;
  localparam int TWO      = 1;
  localparam int NEGATIVE = 2;

  // Sign-extension constants of the 16 rows (-2^(17+2r) each), the Doppler
  // row (-2^29) and the rounding term (+2^13), summed modulo 2^33
  localparam logic [32:0] ROW_CONSTANT = 33'h0_8AAC_2000;

  function automatic logic [7:0][2:0] booth_code(input logic [15:0] value);
    logic [16:0] extended;
    logic [2:0]  window;
    extended = {value, 1'b0};
    for (int digit = 0; digit < 8; digit++) begin
      window = extended[2*digit +: 3];
      booth_code[digit][ONE]      = window[1] ^ window[0];
      booth_code[digit][TWO]      = window == 3'b100 || window == 3'b011;
      booth_code[digit][NEGATIVE] = window[2] && !(window[1] && window[0]);
    end
  endfunction

  function automatic logic [17:0] booth_multiple(input logic [2:0] code, input logic [15:0] operand);
    logic [17:0] multiple;
    multiple = 18'd0;
    if (code[ONE]) begin
      multiple = {{2{operand[15]}}, operand};
    end
    if (code[TWO]) begin
      multiple = {operand[15], operand, 1'b0};
    end
    return multiple ^ {18{code[NEGATIVE]}};
  endfunction

  function automatic logic [65:0] carry_save(input logic [32:0] a, input logic [32:0] b, input logic [32:0] c);
    logic [32:0] sum;
    logic [32:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // --------------------------------------------------------------------------
  // Parameter copies
  // --------------------------------------------------------------------------

  logic [7:0][2:0] vx_code;
  logic [7:0][2:0] vy_code;
  logic [15:0]     threshold_issue;
  logic [15:0]     threshold_stage1;
  logic [15:0]     threshold_stage2;
  logic [15:0]     threshold_stage3;
  logic            issue_clock;

  rmm_clock_gate issue_parameter_gate (
    .clk         (clk),
    .enable      (parameter_load || reset),
    .test_enable (scan_en),
    .gated_clk   (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    if (reset) begin
      vx_code         <= '0;
      vy_code         <= '0;
      threshold_issue <= 16'hFFFF;
    end
    else begin
      vx_code         <= booth_code(pending_vx);
      vy_code         <= booth_code(pending_vy);
      threshold_issue <= pending_threshold;
    end
  end

  // The threshold travels with its pass to the compare at edge 4
  logic [2:0]  threshold_load;
  logic [15:0] threshold_in [3];
  logic [15:0] threshold_out [3];

  assign threshold_in[0] = threshold_issue;
  assign threshold_in[1] = threshold_stage1;
  assign threshold_in[2] = threshold_stage2;

  assign threshold_stage1 = threshold_out[0];
  assign threshold_stage2 = threshold_out[1];
  assign threshold_stage3 = threshold_out[2];

  for (genvar stage = 0; stage < 3; stage++) begin : threshold_copy
    logic        copy_clock;
    logic [15:0] copy;

    rmm_clock_gate copy_gate (
      .clk         (clk),
      .enable      (threshold_load[stage] || reset),
      .test_enable (scan_en),
      .gated_clk   (copy_clock)
    );

    always_ff @(posedge copy_clock) begin
      if (reset) begin
        copy <= 16'hFFFF;
      end
      else begin
        copy <= threshold_in[stage];
      end
    end

    assign threshold_out[stage] = copy;
  end

  // --------------------------------------------------------------------------
  // Valid and first bits
  // --------------------------------------------------------------------------

  logic valid_stage1;
  logic valid_stage2;
  logic valid_stage3;
  logic first_stage1;
  logic first_stage2;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_stage1 <= 1'b0;
      valid_stage2 <= 1'b0;
      valid_stage3 <= 1'b0;
      first_stage1 <= 1'b0;
      first_stage2 <= 1'b0;
    end
    else if (!stall_q) begin
      valid_stage1 <= det_valid;
      valid_stage2 <= valid_stage1;
      valid_stage3 <= valid_stage2;
      first_stage1 <= det_first;
      first_stage2 <= first_stage1;
    end
  end

  assign threshold_load[0] = !stall_q && det_valid && det_first;
  assign threshold_load[1] = !stall_q && valid_stage1 && first_stage1;
  assign threshold_load[2] = !stall_q && valid_stage2 && first_stage2;

  // --------------------------------------------------------------------------
  // Stage 1: partial products and first compressor levels
  // --------------------------------------------------------------------------

  logic [32:0] product_rows [19];
  logic [32:0] level1 [13];
  logic [32:0] level2 [9];
  logic [32:0] level3 [6];
  logic [17:0] cos_multiple;
  logic [17:0] sin_multiple;

  // Rows of equal weight from the two products sit side by side. Each row
  // keeps its low 17 bits and an inverted sign, and carries the negate bit of
  // the previous row of its product in the free position under its start.
  always_comb begin
    for (int row = 0; row < 8; row++) begin
      cos_multiple = booth_multiple(vx_code[row], det_cos);
      sin_multiple = booth_multiple(vy_code[row], det_sin);
      product_rows[2*row]     = 33'({~cos_multiple[17], cos_multiple[16:0]}) << (2 * row);
      product_rows[2*row + 1] = 33'({~sin_multiple[17], sin_multiple[16:0]}) << (2 * row);
      if (row > 0) begin
        product_rows[2*row][2*row-2]     = vx_code[row-1][NEGATIVE];
        product_rows[2*row + 1][2*row-2] = vy_code[row-1][NEGATIVE];
      end
    end
    product_rows[16]     = ROW_CONSTANT;
    product_rows[16][14] = vx_code[7][NEGATIVE];
    product_rows[17]     = 33'({~det_doppler[15], det_doppler[14:0]}) << 14;
    product_rows[18]     = 33'(vy_code[7][NEGATIVE]) << 14;
  end

  // Level 2 takes its groups from the top, which leaves every stage-1 row
  // with one contiguous run of bits that can be nonzero
  always_comb begin
    for (int group = 0; group < 6; group++) begin
      {level1[2*group+1], level1[2*group]} = carry_save(product_rows[3*group], product_rows[3*group+1], product_rows[3*group+2]);
    end
    level1[12] = product_rows[18];

    for (int group = 0; group < 4; group++) begin
      {level2[2*group+1], level2[2*group]} = carry_save(level1[12-3*group], level1[11-3*group], level1[10-3*group]);
    end
    level2[8] = level1[0];

    for (int group = 0; group < 3; group++) begin
      {level3[2*group+1], level3[2*group]} = carry_save(level2[3*group], level2[3*group+1], level2[3*group+2]);
    end
  end

  // Only the bits that can be nonzero are registered
  localparam int ROW_LOW  [6] = '{9, 13, 4, 8, 0, 1};
  localparam int ROW_HIGH [6] = '{32, 32, 31, 28, 22, 23};

  logic        stage1_clock;
  logic [32:0] partial_rows [6];

  rmm_clock_gate stage1_gate (
    .clk         (clk),
    .enable      (!stall_q && det_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clock)
  );

  for (genvar row = 0; row < 6; row++) begin : partial_row
    localparam int          WIDTH     = ROW_HIGH[row] - ROW_LOW[row] + 1;
    localparam logic [32:0] LIVE_BITS = ((33'd1 << WIDTH) - 33'd1) << ROW_LOW[row];

    logic [WIDTH-1:0] bits;

    always_ff @(posedge stage1_clock) begin
      bits <= level3[row][ROW_HIGH[row]:ROW_LOW[row]];
    end

    assign partial_rows[row] = 33'(bits) << ROW_LOW[row];

    live_bits_only : assert property (@(posedge clk) disable iff (reset) det_valid |-> (level3[row] & ~LIVE_BITS) == 33'd0);
  end

  // --------------------------------------------------------------------------
  // Stage 2: compressor tree to carry-save form
  // --------------------------------------------------------------------------

  logic [32:0] level4 [4];
  logic [32:0] level5 [3];
  logic [32:0] level6 [2];

  always_comb begin
    for (int group = 0; group < 2; group++) begin
      {level4[2*group+1], level4[2*group]} = carry_save(partial_rows[3*group], partial_rows[3*group+1], partial_rows[3*group+2]);
    end
    {level5[1], level5[0]} = carry_save(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    {level6[1], level6[0]} = carry_save(level5[0], level5[1], level5[2]);
  end

  // The carry row is zero below bit 3, so the sum row's bits 2:0 never reach
  // bit 14 and neither row keeps them
  logic        stage2_clock;
  logic [32:3] sum_row;
  logic [32:3] carry_row;

  rmm_clock_gate stage2_gate (
    .clk         (clk),
    .enable      (!stall_q && valid_stage1),
    .test_enable (scan_en),
    .gated_clk   (stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    sum_row   <= level6[0][32:3];
    carry_row <= level6[1][32:3];
  end

  carry_low_zero : assert property (@(posedge clk) disable iff (reset) valid_stage1 |-> level6[1][2:0] == 3'd0);

  // --------------------------------------------------------------------------
  // Stage 3: predicted Doppler added
  // --------------------------------------------------------------------------

  logic [32:3] total;
  logic        stage3_clock;
  logic [18:0] difference;

  assign total = sum_row + carry_row;

  rmm_clock_gate stage3_gate (
    .clk         (clk),
    .enable      (!stall_q && valid_stage2),
    .test_enable (scan_en),
    .gated_clk   (stage3_clock)
  );

  always_ff @(posedge stage3_clock) begin
    difference <= total[32:14];
  end

  // --------------------------------------------------------------------------
  // Stage 4: difference against the threshold
  // --------------------------------------------------------------------------

  logic [19:0] upper_margin;
  logic [19:0] lower_margin;
  logic        inlier;

  assign upper_margin = {4'd0, threshold_stage3} - {difference[18], difference};
  assign lower_margin = {4'd0, threshold_stage3} + {difference[18], difference};
  assign inlier       = valid_stage3 && !upper_margin[19] && !lower_margin[19];

  always_ff @(posedge clk) begin
    if (reset) begin
      gate_inlier  <= 1'b0;
      inlier_event <= 1'b0;
    end
    else begin
      if (!stall_q) begin
        gate_inlier <= inlier;
      end
      inlier_event <= !stall_q && inlier;
    end
  end

endmodule
