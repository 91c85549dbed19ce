// ----------------------------------------------------------------------------
// rmm_ingress.sv : stream FIFOs, issue arbiter and issue register
// ----------------------------------------------------------------------------

module rmm_ingress #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   reset_request,
  input  logic                   scan_en,
  input  logic                   stall_q,

  // Detection stream
  input  logic [83:0]            s_det_tdata,
  input  logic                   s_det_tvalid,
  input  logic                   s_det_tlast,
  output logic                   s_det_tready,

  // Map stream
  input  logic [127:0]           s_map_tdata,
  input  logic [9:0]             s_map_tuser,
  input  logic                   s_map_tvalid,
  input  logic                   s_map_tlast,
  output logic                   s_map_tready,

  // Pending parameter set
  input  logic [7:0]             pending_bonus,
  input  logic [LANES-1:0][15:0] pending_cos,
  input  logic [LANES-1:0][15:0] pending_sin,
  input  logic [LANES-1:0][15:0] pending_tx,
  input  logic [LANES-1:0][15:0] pending_ty,
  output logic                   parameter_load,

  // Result queue credit
  input  logic                   entry_release,

  // Issue register
  output logic                   det_valid,
  output logic                   det_first,
  output logic                   det_last,
  output logic [15:0]            det_x,
  output logic [15:0]            det_y,
  output logic [15:0]            det_doppler,
  output logic [15:0]            det_cos,
  output logic [15:0]            det_sin,
  output logic [3:0]             det_rcs,
  output logic [LANES-1:0][15:0] pose_cos,
  output logic [LANES-1:0][15:0] pose_sin,
  output logic [LANES-1:0][15:0] pose_tx,
  output logic [LANES-1:0][15:0] pose_ty,
  output logic [7:0]             bonus,

  // Map delay register, edge 3
  output logic                   map_valid,
  output logic [9:0]             map_patch,
  output logic [127:0]           map_data,

  // Stall flags
  output logic                   empty_flag,
  output logic                   full_flag,

  // Status and counter events
  output logic                   pass_active,
  output logic                   tile_active,
  output logic                   front_busy,
  output logic                   detection_accepted,
  output logic                   map_issued
);

  // A pass end needs this many issue slots to reach its result-entry transfer
  localparam logic [3:0] DRAIN_SLOTS = 4'd9;

  // --------------------------------------------------------------------------
  // Stream FIFOs
  // --------------------------------------------------------------------------

  logic         det_push;
  logic         det_pop;
  logic [84:0]  det_head;
  logic [2:0]   det_count;
  logic [2:0]   det_count_next;

  logic         map_push;
  logic         map_pop;
  logic [138:0] map_head;
  logic [2:0]   map_count;
  logic [2:0]   map_count_next;

  assign det_push = s_det_tvalid && s_det_tready;
  assign map_push = s_map_tvalid && s_map_tready;

  rmm_fifo #(
    .WIDTH (85)
  ) det_fifo (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (det_push),
    .push_data  ({s_det_tlast, s_det_tdata}),
    .pop        (det_pop),
    .head_data  (det_head),
    .count      (det_count),
    .count_next (det_count_next)
  );

  rmm_fifo #(
    .WIDTH (139)
  ) map_fifo (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (map_push),
    .push_data  ({s_map_tlast, s_map_tuser, s_map_tdata}),
    .pop        (map_pop),
    .head_data  (map_head),
    .count      (map_count),
    .count_next (map_count_next)
  );

  // Ready for the next cycle unless the FIFO fills at this edge. The pin term
  // drops ready at the first edge that samples the reset, one cycle ahead of
  // the registered reset.
  always_ff @(posedge clk) begin
    s_det_tready <= !reset && !reset_request && det_count_next != 3'd4;
    s_map_tready <= !reset && !reset_request && map_count_next != 3'd4;
  end

  assign detection_accepted = det_push;

  // --------------------------------------------------------------------------
  // Issue arbiter
  // --------------------------------------------------------------------------

  logic       det_head_last;
  logic       map_head_last;
  logic       det_waiting;
  logic       map_waiting;
  logic       map_turn;
  logic       det_candidate;
  logic       map_candidate;
  logic [1:0] credits;
  logic       credit_free;
  logic       issue_det;
  logic       issue_map;
  logic       issue_pass_end;
  logic       issue_tile_end;

  assign det_head_last = det_head[84];
  assign map_head_last = map_head[138];
  assign det_waiting   = det_count != 3'd0;
  assign map_waiting   = map_count != 3'd0;

  // Tiles run between passes, and a waiting tile goes first at a boundary
  assign map_turn      = tile_active || (!pass_active && map_waiting);
  assign det_candidate = !map_turn && det_waiting;
  assign map_candidate = map_turn && map_waiting;

  // A pass end takes a result-queue credit as it issues
  assign credit_free   = credits != 2'd0;

  assign issue_det      = !stall_q && det_candidate && (!det_head_last || credit_free);
  assign issue_map      = !stall_q && map_candidate;
  assign issue_pass_end = issue_det && det_head_last;
  assign issue_tile_end = issue_map && map_head_last;
  assign det_pop        = issue_det;
  assign map_pop        = issue_map;
  assign map_issued     = issue_map;

  // --------------------------------------------------------------------------
  // Pass, tile, credit and drain state
  // --------------------------------------------------------------------------

  logic       pass_active_next;
  logic       tile_active_next;
  logic [1:0] credits_next;
  logic [3:0] drain;
  logic [3:0] drain_next;

  always_comb begin
    pass_active_next = pass_active;
    tile_active_next = tile_active;
    if (issue_det) begin
      pass_active_next = !det_head_last;
    end
    if (issue_map) begin
      tile_active_next = !map_head_last;
    end
  end

  always_comb begin
    credits_next = credits;
    if (issue_pass_end && !entry_release) begin
      credits_next = credits - 2'd1;
    end
    if (entry_release && !issue_pass_end) begin
      credits_next = credits + 2'd1;
    end
  end

  always_comb begin
    drain_next = drain;
    if (drain != 4'd0 && !stall_q) begin
      drain_next = drain - 4'd1;
    end
    if (issue_pass_end || issue_tile_end) begin
      drain_next = DRAIN_SLOTS;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_active <= 1'b0;
      tile_active <= 1'b0;
      credits     <= 2'd2;
      drain       <= 4'd0;
    end
    else begin
      pass_active <= pass_active_next;
      tile_active <= tile_active_next;
      credits     <= credits_next;
      drain       <= drain_next;
    end
  end

  // --------------------------------------------------------------------------
  // Stall flags
  // --------------------------------------------------------------------------

  // The empty flag looks at the state after this edge, so that a word written
  // now keeps it low. Two registers (this flag and the stall) lie between the
  // FIFO and the hold, and a never-idle source keeps two words in the FIFO.
  // The handshakes arrive late from the ports and enter last.
  logic det_left;
  logic map_left;
  logic word_next;

  assign det_left  = det_count > 3'd1 || (det_count == 3'd1 && !det_pop);
  assign map_left  = map_count > 3'd1 || (map_count == 3'd1 && !map_pop);
  assign word_next = (!tile_active_next && (det_left || det_push)) || (!pass_active_next && (map_left || map_push));

  // The full flag waits for the drain, because a stall with a pass end still
  // on its way to the result queue would hold back the credit it waits for.
  always_ff @(posedge clk) begin
    if (reset) begin
      empty_flag <= 1'b1;
      full_flag  <= 1'b0;
    end
    else begin
      empty_flag <= !word_next && drain_next == 4'd0;
      full_flag  <= det_candidate && det_head_last && credits_next == 2'd0 && drain_next == 4'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Issue register, edge 0
  // --------------------------------------------------------------------------

  logic det_clock;

  rmm_clock_gate det_gate (
    .clk         (clk),
    .enable      (issue_det),
    .test_enable (scan_en),
    .gated_clk   (det_clock)
  );

  always_ff @(posedge det_clock) begin
    det_x       <= det_head[15:0];
    det_y       <= det_head[31:16];
    det_doppler <= det_head[47:32];
    det_cos     <= det_head[63:48];
    det_sin     <= det_head[79:64];
    det_rcs     <= det_head[83:80];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      det_valid <= 1'b0;
      det_first <= 1'b0;
      det_last  <= 1'b0;
    end
    else if (!stall_q) begin
      det_valid <= issue_det;
      det_first <= issue_det && !pass_active;
      det_last  <= issue_pass_end;
    end
  end

  // --------------------------------------------------------------------------
  // Issue-stage parameter copy
  // --------------------------------------------------------------------------

  logic parameter_clock;

  assign parameter_load = issue_det && !pass_active;

  rmm_clock_gate parameter_gate (
    .clk         (clk),
    .enable      (parameter_load || reset),
    .test_enable (scan_en),
    .gated_clk   (parameter_clock)
  );

  always_ff @(posedge parameter_clock) begin
    if (reset) begin
      bonus    <= 8'd0;
      pose_cos <= {LANES{16'h4000}};
      pose_sin <= '0;
      pose_tx  <= '0;
      pose_ty  <= '0;
    end
    else begin
      bonus    <= pending_bonus;
      pose_cos <= pending_cos;
      pose_sin <= pending_sin;
      pose_tx  <= pending_tx;
      pose_ty  <= pending_ty;
    end
  end

  // --------------------------------------------------------------------------
  // Map issue and delay registers, edges 0 to 3
  // --------------------------------------------------------------------------

  logic [3:0]   map_stage_valid;
  logic [9:0]   map_stage_patch [4];
  logic [127:0] map_stage_data [4];

  always_ff @(posedge clk) begin
    if (reset) begin
      map_stage_valid <= '0;
    end
    else if (!stall_q) begin
      map_stage_valid <= {map_stage_valid[2:0], issue_map};
    end
  end

  for (genvar stage = 0; stage < 4; stage++) begin : map_delay
    logic         stage_clock;
    logic         stage_load;
    logic [9:0]   patch_in;
    logic [127:0] data_in;
    logic [9:0]   patch;
    logic [127:0] data;

    if (stage == 0) begin : from_fifo
      assign stage_load = issue_map;
      assign patch_in   = map_head[137:128];
      assign data_in    = map_head[127:0];
    end
    else begin : from_stage
      assign stage_load = !stall_q && map_stage_valid[stage-1];
      assign patch_in   = map_stage_patch[stage-1];
      assign data_in    = map_stage_data[stage-1];
    end

    rmm_clock_gate stage_gate (
      .clk         (clk),
      .enable      (stage_load),
      .test_enable (scan_en),
      .gated_clk   (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      patch <= patch_in;
      data  <= data_in;
    end

    assign map_stage_patch[stage] = patch;
    assign map_stage_data[stage]  = data;
  end

  assign map_valid = map_stage_valid[3];
  assign map_patch = map_stage_patch[3];
  assign map_data  = map_stage_data[3];

  assign front_busy = det_valid || map_stage_valid != 4'd0;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  credits_in_range : assert property (@(posedge clk) disable iff (reset) credits <= 2'd2);

  no_credit_overflow : assert property (@(posedge clk) disable iff (reset) !(entry_release && credits == 2'd2));

endmodule
