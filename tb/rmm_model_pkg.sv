// ----------------------------------------------------------------------------
// rmm_model_pkg.sv : bit-exact reference model of the map-matching engine
// ----------------------------------------------------------------------------

package rmm_model_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int LANES      = 5;
  localparam int SCORERS    = 16;
  localparam int HYPOTHESES = SCORERS * LANES;
  localparam int BEATS      = 8 * LANES + 1;
  localparam int MAP_SIZE   = 128;
  localparam int PATCHES    = 1024;
  localparam int SCORE_MAX  = (1 << 20) - 1;

  // --------------------------------------------------------------------------
  // Types
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [3:0]  rcs;
    logic [15:0] sin;
    logic [15:0] cos;
    logic [15:0] doppler;
    logic [15:0] y;
    logic [15:0] x;
  } detection_t;

  typedef struct packed {
    logic [15:0]            vx;
    logic [15:0]            vy;
    logic [15:0]            threshold;
    logic [7:0]             bonus;
    logic [LANES-1:0][15:0] cos;
    logic [LANES-1:0][15:0] sin;
    logic [LANES-1:0][15:0] tx;
    logic [LANES-1:0][15:0] ty;
  } param_set_t;

  typedef logic [HYPOTHESES-1:0][19:0] scores_t;

  // --------------------------------------------------------------------------
  // Map replica
  // --------------------------------------------------------------------------

  logic [7:0] map_cells [MAP_SIZE][MAP_SIZE];

  function automatic void map_clear();
    /*verilator unroll_disable*/
    for (int x = 0; x < MAP_SIZE; x++) begin
      /*verilator unroll_disable*/
      for (int y = 0; y < MAP_SIZE; y++) begin
        map_cells[x][y] = 8'h00;
      end
    end
  endfunction

  function automatic void map_write_patch(int patch, logic [127:0] data);
    int px;
    int py;
    px = patch % 32;
    py = patch / 32;
    /*verilator unroll_disable*/
    for (int v = 0; v < 4; v++) begin
      /*verilator unroll_disable*/
      for (int u = 0; u < 4; u++) begin
        map_cells[4 * px + u][4 * py + v] = data[8 * (4 * v + u) +: 8];
      end
    end
  endfunction

  function automatic logic [127:0] map_read_patch(int patch);
    logic [127:0] data;
    int px;
    int py;
    px = patch % 32;
    py = patch / 32;
    /*verilator unroll_disable*/
    for (int v = 0; v < 4; v++) begin
      /*verilator unroll_disable*/
      for (int u = 0; u < 4; u++) begin
        data[8 * (4 * v + u) +: 8] = map_cells[4 * px + u][4 * py + v];
      end
    end
    return data;
  endfunction

  // --------------------------------------------------------------------------
  // Reset values of the parameter set
  // --------------------------------------------------------------------------

  function automatic param_set_t param_reset_value();
    param_set_t p;
    p.vx        = 16'h0000;
    p.vy        = 16'h0000;
    p.threshold = 16'hFFFF;
    p.bonus     = 8'h00;
    /*verilator unroll_disable*/
    for (int l = 0; l < LANES; l++) begin
      p.cos[l] = 16'h4000;
      p.sin[l] = 16'h0000;
      p.tx[l]  = 16'h0000;
      p.ty[l]  = 16'h0000;
    end
    return p;
  endfunction

  // --------------------------------------------------------------------------
  // Detection word
  // --------------------------------------------------------------------------

  function automatic logic [127:0] detection_word(detection_t d, logic [43:0] filler);
    return {filler, d};
  endfunction

  function automatic detection_t detection_from_word(logic [127:0] word);
    return detection_t'(word[83:0]);
  endfunction

  // --------------------------------------------------------------------------
  // Arithmetic
  // --------------------------------------------------------------------------

  function automatic longint signed16(logic [15:0] value);
    return longint'($signed(value));
  endfunction

  // Floor division by 2^14 after adding half (round half up)
  function automatic longint round_q14(longint value);
    return (value + 64'sd8192) >>> 14;
  endfunction

  function automatic longint saturate16(longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return value;
  endfunction

  function automatic longint predicted_doppler(detection_t d, param_set_t p);
    longint sum;
    sum = signed16(p.vx) * signed16(d.cos) + signed16(p.vy) * signed16(d.sin);
    return -round_q14(sum);
  endfunction

  function automatic bit gate_inlier(detection_t d, param_set_t p);
    longint difference;
    difference = signed16(d.doppler) - predicted_doppler(d, p);
    if (difference < 0) begin
      difference = -difference;
    end
    return difference <= longint'(p.threshold);
  endfunction

  function automatic void lane_position(detection_t d, param_set_t p, int lane,
                                        output longint xr, output longint yr);
    longint cos_p;
    longint sin_p;
    longint x;
    longint y;
    cos_p = signed16(p.cos[lane]);
    sin_p = signed16(p.sin[lane]);
    x     = signed16(d.x);
    y     = signed16(d.y);
    xr    = saturate16(round_q14(cos_p * x - sin_p * y) + signed16(p.tx[lane]));
    yr    = saturate16(round_q14(sin_p * x + cos_p * y) + signed16(p.ty[lane]));
  endfunction

  function automatic void lane_cell(detection_t d, param_set_t p, int lane,
                                    output int cx, output int cy);
    longint xr;
    longint yr;
    lane_position(d, p, lane, xr, yr);
    cx = int'(xr >>> 5);
    cy = int'(yr >>> 5);
  endfunction

  // --------------------------------------------------------------------------
  // Scoring
  // --------------------------------------------------------------------------

  function automatic int scorer_increment(detection_t d, param_set_t p, int cx, int cy);
    logic [7:0] content;
    int         rcs_cell;
    int         rcs_det;
    int         increment;
    if (cx < 0 || cx >= MAP_SIZE || cy < 0 || cy >= MAP_SIZE) begin
      return 0;
    end
    content   = map_cells[cx][cy];
    rcs_cell  = int'(content[7:4]);
    rcs_det   = int'(d.rcs);
    increment = int'(content[3:0]);
    if (rcs_cell - rcs_det <= 1 && rcs_det - rcs_cell <= 1) begin
      increment += int'(p.bonus);
    end
    return increment;
  endfunction

  function automatic scores_t accumulate(scores_t scores, detection_t d, param_set_t p);
    scores_t result;
    int      cx;
    int      cy;
    int      h;
    longint  sum;
    result = scores;
    if (!gate_inlier(d, p)) begin
      return result;
    end
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      lane_cell(d, p, lane, cx, cy);
      /*verilator unroll_disable*/
      for (int dy = -2; dy <= 1; dy++) begin
        /*verilator unroll_disable*/
        for (int dx = -2; dx <= 1; dx++) begin
          h   = SCORERS * lane + 4 * (dy + 2) + (dx + 2);
          sum = longint'(result[h]) + longint'(scorer_increment(d, p, cx + dx, cy + dy));
          if (sum > SCORE_MAX) begin
            sum = SCORE_MAX;
          end
          result[h] = 20'(sum);
        end
      end
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Result beats
  // --------------------------------------------------------------------------

  function automatic void maximum(scores_t scores, output int best, output int index);
    best  = int'(scores[0]);
    index = 0;
    /*verilator unroll_disable*/
    for (int h = 1; h < HYPOTHESES; h++) begin
      if (int'(scores[h]) > best) begin
        best  = int'(scores[h]);
        index = h;
      end
    end
  endfunction

  function automatic logic [63:0] result_beat(scores_t scores, int beat, int pass_number);
    logic [63:0] word;
    int          best;
    int          index;
    word = '0;
    if (beat < BEATS - 1) begin
      word[19:0]  = scores[2 * beat];
      word[51:32] = scores[2 * beat + 1];
    end
    else begin
      maximum(scores, best, index);
      word[19:0]  = 20'(best);
      word[40:32] = 9'(index);
      word[63:48] = 16'(pass_number);
    end
    return word;
  endfunction

endpackage
