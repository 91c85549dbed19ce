// ----------------------------------------------------------------------------
// rmm_reduce.sv : result queue readout, maximum and result stream
// ----------------------------------------------------------------------------

module rmm_reduce #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   reset_request,
  input  logic                   scan_en,

  // Lane result entries
  input  logic [LANES-1:0][39:0] readout_data,
  input  logic                   pass_done,
  output logic                   readout_entry,
  output logic [2:0]             readout_pair,

  // Result stream
  output logic [63:0]            m_res_tdata,
  output logic                   m_res_tvalid,
  output logic                   m_res_tlast,
  input  logic                   m_res_tready,

  // Credit and status
  output logic                   entry_release,
  output logic [1:0]             results_held,
  output logic                   pass_sent
);

  // Beats 0 to BEATS-1 carry score pairs, beat BEATS the maximum
  localparam logic [5:0] BEATS = 6'(8 * LANES);

  // Width of a hypothesis index 0 to 16R-1
  localparam int INDEX_BITS = LANES > 4 ? 7 : LANES > 2 ? 6 : 5;

  // --------------------------------------------------------------------------
  // Lane capture
  // --------------------------------------------------------------------------
  // The readout bus and the pass-done pulse cross the die in a full cycle, so
  // they are registered here before any logic.

  logic [LANES-1:0][39:0] capture_data;
  logic                   pass_done_q;

  always_ff @(posedge clk) begin
    capture_data <= readout_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_done_q <= 1'b0;
    end
    else begin
      pass_done_q <= pass_done;
    end
  end

  // --------------------------------------------------------------------------
  // Entry occupancy
  // --------------------------------------------------------------------------

  logic       write_entry;
  logic [1:0] occupied;
  logic       commit;
  logic       commit_entry;
  logic [5:0] commit_index;
  logic       release_now;

  assign release_now = commit && commit_index == BEATS - 6'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_entry <= 1'b0;
      occupied    <= 2'b00;
    end
    else begin
      if (pass_done_q) begin
        write_entry <= !write_entry;
      end
      for (int entry = 0; entry < 2; entry++) begin
        if (pass_done_q && write_entry == entry[0]) begin
          occupied[entry] <= 1'b1;
        end
        if (release_now && commit_entry == entry[0]) begin
          occupied[entry] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_release <= 1'b0;
    end
    else begin
      entry_release <= release_now;
    end
  end

  assign results_held = {1'b0, occupied[0]} + {1'b0, occupied[1]};

  // --------------------------------------------------------------------------
  // Readout select
  // --------------------------------------------------------------------------
  // Selects run ahead of the stream by the depth of the readout path. A beat
  // that reaches the commit point while the stream is held is dropped, and the
  // select goes back to it; the beats behind it are dropped as stale.

  logic       select_entry;
  logic [5:0] select_index;
  logic       select_live;
  logic       rewind;

  assign select_live = select_index == BEATS || occupied[select_entry];

  always_ff @(posedge clk) begin
    if (reset) begin
      select_entry <= 1'b0;
      select_index <= 6'd0;
    end
    else if (rewind) begin
      select_entry <= commit_entry;
      select_index <= commit_index;
    end
    else if (select_live) begin
      if (select_index == BEATS) begin
        select_entry <= !select_entry;
        select_index <= 6'd0;
      end
      else begin
        select_index <= select_index + 6'd1;
      end
    end
  end

  assign readout_entry = select_entry;
  assign readout_pair  = select_index[2:0];

  // Tags follow the select through the lane register and the capture register
  logic       lane_tag_valid;
  logic       lane_tag_entry;
  logic [5:0] lane_tag_index;
  logic       capture_valid;
  logic       capture_entry;
  logic [5:0] capture_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_tag_valid <= 1'b0;
      capture_valid  <= 1'b0;
    end
    else begin
      lane_tag_valid <= select_live;
      capture_valid  <= lane_tag_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_tag_entry <= select_entry;
    lane_tag_index <= select_index;
    capture_entry  <= lane_tag_entry;
    capture_index  <= lane_tag_index;
  end

  // --------------------------------------------------------------------------
  // Commit
  // --------------------------------------------------------------------------

  logic match;
  logic output_free;
  logic summary;

  assign match       = capture_valid && capture_entry == commit_entry && capture_index == commit_index;
  assign output_free = !m_res_tvalid || m_res_tready;
  assign commit      = match && output_free;
  assign rewind      = match && !output_free;
  assign summary     = commit_index == BEATS;

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_entry <= 1'b0;
      commit_index <= 6'd0;
    end
    else if (commit) begin
      if (summary) begin
        commit_entry <= !commit_entry;
        commit_index <= 6'd0;
      end
      else begin
        commit_index <= commit_index + 6'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Maximum
  // --------------------------------------------------------------------------
  // Strictly greater wins, so the lowest hypothesis index keeps a tie

  logic [39:0] pair_data;
  logic [19:0] score_low;
  logic [19:0] score_high;
  logic [19:0] best_score;
  logic [INDEX_BITS-1:0] best_index;
  logic [19:0] best_score_next;
  logic [INDEX_BITS-1:0] best_index_next;
  logic        low_beats_best;
  logic        high_beats_best;
  logic        high_beats_low;

  always_comb begin
    pair_data = 40'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (capture_index[5:3] == lane[2:0]) begin
        pair_data = capture_data[lane];
      end
    end
  end

  assign score_low  = pair_data[19:0];
  assign score_high = pair_data[39:20];

  assign low_beats_best  = score_low > best_score;
  assign high_beats_best = score_high > best_score;
  assign high_beats_low  = score_high > score_low;

  always_comb begin
    best_score_next = best_score;
    best_index_next = best_index;
    if (low_beats_best) begin
      best_score_next = score_low;
      best_index_next = INDEX_BITS'({capture_index, 1'b0});
    end
    if (low_beats_best ? high_beats_low : high_beats_best) begin
      best_score_next = score_high;
      best_index_next = INDEX_BITS'({capture_index, 1'b1});
    end
    if (summary) begin
      best_score_next = 20'd0;
      best_index_next = '0;
    end
  end

  logic best_clock;

  rmm_clock_gate best_gate (
    .clk         (clk),
    .enable      (commit || reset),
    .test_enable (scan_en),
    .gated_clk   (best_clock)
  );

  always_ff @(posedge best_clock) begin
    if (reset) begin
      best_score <= 20'd0;
      best_index <= '0;
    end
    else begin
      best_score <= best_score_next;
      best_index <= best_index_next;
    end
  end

  // --------------------------------------------------------------------------
  // Pass number
  // --------------------------------------------------------------------------

  // Counted one cycle after the summary beat, to keep the stream's ready off
  // the adder. The next summary is at least 8R + 1 cycles later.
  logic [15:0] pass_number;
  logic        summary_sent;

  always_ff @(posedge clk) begin
    if (reset) begin
      summary_sent <= 1'b0;
      pass_number  <= 16'd0;
    end
    else begin
      summary_sent <= commit && summary;
      if (summary_sent) begin
        pass_number <= pass_number + 16'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Result stream registers
  // --------------------------------------------------------------------------
  // Bits 31:20 are zero in every beat and are tied off.

  logic        result_clock;
  logic [19:0] result_low;
  logic [31:0] result_high;

  rmm_clock_gate result_gate (
    .clk         (clk),
    .enable      (commit),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock) begin
    if (summary) begin
      result_low  <= best_score;
      result_high <= {pass_number, 16'(best_index)};
    end
    else begin
      result_low  <= score_low;
      result_high <= {12'd0, score_high};
    end
  end

  // Valid drops at the first edge that samples the reset pin
  always_ff @(posedge clk) begin
    if (reset || reset_request) begin
      m_res_tvalid <= 1'b0;
    end
    else begin
      m_res_tvalid <= commit || (m_res_tvalid && !m_res_tready);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      m_res_tlast <= 1'b0;
    end
    else if (commit) begin
      m_res_tlast <= summary;
    end
  end

  assign m_res_tdata = {result_high, 12'd0, result_low};
  assign pass_sent   = m_res_tvalid && m_res_tready && m_res_tlast;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  entry_free_on_write : assert property (@(posedge clk) disable iff (reset) pass_done_q |-> !occupied[write_entry]);

  queue_not_overfull : assert property (@(posedge clk) disable iff (reset) !(pass_done_q && occupied == 2'b11));

endmodule
