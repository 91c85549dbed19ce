// ----------------------------------------------------------------------------
// rmm_xstate_ready_tb.sv : result stream ready, known and unknown
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module rmm_xstate_ready_tb;

  logic         clk;
  logic         axil_clk;
  logic         rst_n;
  logic         axil_rst_n;
  logic [127:0] s_det_tdata;
  logic         s_det_tvalid;
  logic         s_det_tlast;
  logic         s_det_tready;
  logic [127:0] s_map_tdata;
  logic [9:0]   s_map_tuser;
  logic         s_map_tvalid;
  logic         s_map_tlast;
  logic         s_map_tready;
  logic [63:0]  m_res_tdata;
  logic         m_res_tvalid;
  logic         m_res_tlast;
  logic         m_res_tready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  rmm dut (.*);

  localparam int PASSES          = 6;
  localparam int DETECTIONS      = 3;
  localparam int BEATS           = 41;
  localparam int HELD_CYCLES     = 300;
  localparam int WINDOW_CYCLES   = 3;
  localparam int WINDOW_AFTER    = 5;
  localparam int TAIL_CYCLES     = 60;
  localparam int TIMEOUT_CYCLES  = 4000;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk      = 1'b0;
    axil_clk = 1'b0;
    forever begin
      #0.3472;
      clk      = 1'b1;
      axil_clk = ~axil_clk;
      #0.3472;
      clk      = 1'b0;
    end
  end

  task automatic step(int count = 1);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  // ==========================================================================
  // Case
  // ==========================================================================
  // +case=known    ready held at 0, then a random 0 and 1 at every edge
  // +case=unknown  ready at 1, with an X window while a beat waits
  // +x_window      adds the X window to the known case

  string case_name;
  bit    ready_random;
  bit    window_wanted;

  // ==========================================================================
  // Transfers
  // ==========================================================================

  bit     armed;
  longint cycle;
  int     det_taken;
  int     map_taken;
  int     beats;
  int     passes_done;
  int     pass_beats;
  int     errors;
  int     ready_low;
  int     ready_high;
  int     ready_unknown;
  int     beats_held;
  int     queue_full;

  always @(posedge clk) begin
    if (armed) begin
      det_taken += int'(s_det_tvalid && s_det_tready === 1'b1);
      map_taken += int'(s_map_tvalid && s_map_tready === 1'b1);
      if (m_res_tready === 1'b1 && m_res_tvalid === 1'b1) begin
        beats++;
        pass_beats++;
        if (m_res_tlast === 1'b1) begin
          if (pass_beats != BEATS || m_res_tdata[63:48] !== 16'(passes_done)) begin
            errors++;
            $display("XREADY ERROR cycle %0d: pass %0d ends after %0d beats with pass number %h",
                     cycle, passes_done, pass_beats, m_res_tdata[63:48]);
          end
          passes_done++;
          pass_beats = 0;
        end
      end
    end
  end

  // ==========================================================================
  // Watched state
  // ==========================================================================
  // The commit and select registers of the reduction unit, the registers
  // next to them, and the stream outputs. Data counts only while valid is
  // not 0.

  localparam int WATCHED = 11;

  string  watched_name [WATCHED] = '{"commit_entry", "commit_index", "select_entry", "select_index",
                                     "occupied", "entry_release", "m_res_tvalid", "m_res_tlast",
                                     "m_res_tdata", "s_det_tready", "s_map_tready"};
  longint first_unknown [WATCHED];

  function automatic logic [WATCHED-1:0] unknown_now();
    unknown_now[0]  = $isunknown(dut.reduce.commit_entry);
    unknown_now[1]  = $isunknown(dut.reduce.commit_index);
    unknown_now[2]  = $isunknown(dut.reduce.select_entry);
    unknown_now[3]  = $isunknown(dut.reduce.select_index);
    unknown_now[4]  = $isunknown(dut.reduce.occupied);
    unknown_now[5]  = $isunknown(dut.reduce.entry_release);
    unknown_now[6]  = $isunknown(m_res_tvalid);
    unknown_now[7]  = $isunknown(m_res_tlast);
    unknown_now[8]  = m_res_tvalid !== 1'b0 && $isunknown(m_res_tdata);
    unknown_now[9]  = $isunknown(s_det_tready);
    unknown_now[10] = $isunknown(s_map_tready);
  endfunction

  // ==========================================================================
  // Result stream ready
  // ==========================================================================
  // Unknown while the core reset is low, known from its release on. The X
  // window opens once a few beats have gone, at a cycle with valid high and
  // a beat at the commit point.

  logic [15:0] lfsr;
  bit          window_done;
  int          window_left;
  int          window_hits;
  longint      window_start;

  function automatic logic next_ready();
    if (rst_n !== 1'b1) begin
      return 1'bx;
    end
    if (window_left > 0) begin
      window_left--;
      return 1'bx;
    end
    if (window_wanted && !window_done && beats >= WINDOW_AFTER
        && m_res_tvalid === 1'b1 && dut.reduce.match === 1'b1) begin
      // The design's assertions would only report the unknown state.
      $assertoff(0, dut);
      window_done  = 1'b1;
      window_start = cycle;
      window_left  = WINDOW_CYCLES - 1;
      return 1'bx;
    end
    if (!ready_random) begin
      return 1'b1;
    end
    if (cycle < HELD_CYCLES) begin
      return 1'b0;
    end
    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    return lfsr[0];
  endfunction

  // ==========================================================================
  // Each cycle
  // ==========================================================================

  always @(negedge clk) begin
    if (armed) begin
      logic [WATCHED-1:0] unknown;
      cycle++;
      unknown = unknown_now();
      for (int index = 0; index < WATCHED; index++) begin
        if (unknown[index] && first_unknown[index] < 0) begin
          first_unknown[index] = cycle;
        end
      end
    end
    m_res_tready = next_ready();
    if (window_done && cycle <= window_start + 8) begin
      $display("XREADY TRACE cycle %0d ready %b valid %b match %b commit %b %b select %b %b",
               cycle, m_res_tready, m_res_tvalid, dut.reduce.match, dut.reduce.commit_entry,
               dut.reduce.commit_index, dut.reduce.select_entry, dut.reduce.select_index);
    end
  end

  always @(posedge clk) begin
    if (armed) begin
      ready_low     += int'(m_res_tready === 1'b0);
      ready_high    += int'(m_res_tready === 1'b1);
      ready_unknown += int'($isunknown(m_res_tready));
      window_hits   += int'($isunknown(m_res_tready) && m_res_tvalid === 1'b1 && dut.reduce.match === 1'b1);
      beats_held    += int'(m_res_tready === 1'b0 && m_res_tvalid === 1'b1 && dut.reduce.match === 1'b1);
      queue_full    += int'(dut.results_held === 2'd2);
    end
  end

  // ==========================================================================
  // Sources
  // ==========================================================================
  // Nine patches around cell (10, 10) hold every cell that the detections'
  // windows touch, so the scores are known.

  task automatic send_map();
    for (int py = 1; py <= 3; py++) begin
      for (int px = 1; px <= 3; px++) begin
        int taken;
        for (int position = 0; position < 16; position++) begin
          s_map_tdata[8*position +: 8] = 8'((7 * px + 5 * py + position) % 16) | 8'(position % 3) << 4;
        end
        s_map_tuser  = 10'(32 * py + px);
        s_map_tlast  = px == 3 && py == 3;
        s_map_tvalid = 1'b1;
        taken        = map_taken;
        while (map_taken == taken) begin
          step();
        end
      end
    end
    s_map_tvalid = 1'b0;
  endtask

  task automatic send_passes();
    for (int pass = 0; pass < PASSES; pass++) begin
      for (int detection = 0; detection < DETECTIONS; detection++) begin
        int taken;
        s_det_tdata         = '0;
        s_det_tdata[15:0]   = 16'(32 * (9 + detection) + 16);
        s_det_tdata[31:16]  = 16'(32 * (10 + pass % 2) + 16);
        s_det_tdata[63:48]  = 16'h4000;
        s_det_tdata[83:80]  = 4'(pass + detection);
        s_det_tlast         = detection == DETECTIONS - 1;
        s_det_tvalid        = 1'b1;
        taken               = det_taken;
        while (det_taken == taken) begin
          step();
        end
      end
    end
    s_det_tvalid = 1'b0;
  endtask

  // ==========================================================================
  // Reset, traffic and report
  // ==========================================================================

  initial begin
    case_name     = "known";
    void'($value$plusargs("case=%s", case_name));
    ready_random  = case_name == "known";
    window_wanted = case_name == "unknown" || $test$plusargs("x_window");
    if (case_name != "known" && case_name != "unknown") begin
      $display("XREADY ERROR unknown case %s", case_name);
      $error("unknown case");
      $finish;
    end
    $display("XREADY CASE %s window %s", case_name, window_wanted ? "on" : "off");

    // The design's assertions start at the first reset edge, as in the
    // four-state reset check.
    $assertoff(0, dut);
    foreach (first_unknown[index]) begin
      first_unknown[index] = -1;
    end
    lfsr           = 16'hACE1;
    armed          = 1'b0;
    cycle          = 0;
    det_taken      = 0;
    map_taken      = 0;
    beats          = 0;
    passes_done    = 0;
    pass_beats     = 0;
    errors         = 0;
    ready_low      = 0;
    ready_high     = 0;
    ready_unknown  = 0;
    beats_held     = 0;
    queue_full     = 0;
    window_done    = 1'b0;
    window_left    = 0;
    window_hits    = 0;
    window_start   = 0;
    rst_n          = 1'b1;
    axil_rst_n     = 1'b1;
    s_det_tvalid   = 1'b0;
    s_det_tdata    = '0;
    s_det_tlast    = 1'b0;
    s_map_tvalid   = 1'b0;
    s_map_tdata    = '0;
    s_map_tuser    = '0;
    s_map_tlast    = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr  = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_bready  = 1'b1;
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = '0;
    s_axil_rready  = 1'b1;
    scan_en        = 1'b0;
    scan_in        = '0;

    // both resets at their minimum length
    step(3);
    while (axil_clk != 1'b0) begin
      step();
    end
    rst_n      = 1'b0;
    axil_rst_n = 1'b0;
    step();
    $asserton(0, dut);
    step();
    rst_n        = 1'b1;
    m_res_tready = !ready_random;
    armed        = 1'b1;
    step(2);
    axil_rst_n = 1'b1;
    step(20);

    fork
      begin
        send_map();
        send_passes();
      end
    join_none

    // Traffic ends when every pass has been sent or, with the X window, a
    // fixed time after the window.
    while (cycle < TIMEOUT_CYCLES) begin
      step();
      if (window_done && window_left == 0 && cycle >= window_start + TAIL_CYCLES) begin
        break;
      end
      if (!window_wanted && passes_done == PASSES && det_taken == PASSES * DETECTIONS) begin
        step(10);
        break;
      end
    end
    disable fork;

    foreach (watched_name[index]) begin
      if (first_unknown[index] < 0) begin
        $display("XREADY KNOWN %s", watched_name[index]);
      end
      else begin
        $display("XREADY UNKNOWN %s from cycle %0d", watched_name[index], first_unknown[index]);
      end
    end
    if (window_wanted) begin
      $display("XREADY WINDOW from cycle %0d, %0d cycles with valid high and a beat at the commit point",
               window_start, window_hits);
    end
    $display("XREADY TRAFFIC map words %0d detections %0d beats %0d passes %0d of %0d",
             map_taken, det_taken, beats, passes_done, PASSES);
    $display("XREADY READY low %0d high %0d unknown %0d cycles, %0d beats held back, %0d cycles with both entries held",
             ready_low, ready_high, ready_unknown, beats_held, queue_full);
    $display("XREADY END cycle %0d errors %0d", cycle, errors);
    $finish;
  end

endmodule
