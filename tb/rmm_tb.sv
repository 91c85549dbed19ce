// ----------------------------------------------------------------------------
// rmm_tb.sv : self-checking top-level testbench of the engine
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module rmm_tb;

  import rmm_model_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDRESS_ID           = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS       = 12'h004;
  localparam logic [11:0] ADDRESS_APPLY        = 12'h008;
  localparam logic [11:0] ADDRESS_VX           = 12'h010;
  localparam logic [11:0] ADDRESS_VY           = 12'h014;
  localparam logic [11:0] ADDRESS_THRESHOLD    = 12'h018;
  localparam logic [11:0] ADDRESS_BONUS        = 12'h01C;
  localparam logic [11:0] ADDRESS_PASSES       = 12'h040;
  localparam logic [11:0] ADDRESS_DETECTIONS   = 12'h044;
  localparam logic [11:0] ADDRESS_INLIERS      = 12'h048;
  localparam logic [11:0] ADDRESS_MAP_WORDS    = 12'h04C;
  localparam logic [11:0] ADDRESS_STALL_CYCLES = 12'h050;
  localparam logic [11:0] ADDRESS_BUSY_CYCLES  = 12'h054;
  localparam logic [11:0] ADDRESS_LANE_BASE    = 12'h100;
  localparam logic [11:0] ADDRESS_TX_LANE0     = 12'h108;
  localparam logic [11:0] ADDRESS_COS_LANE1    = 12'h110;

  localparam logic [31:0] ID_VALUE             = 32'h524D_0000 + LANES;
  localparam logic [31:0] STATUS_IDLE          = 32'h0000_0004;

  // ==========================================================================
  // Ports
  // ==========================================================================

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

  // ==========================================================================
  // Design under test
  // ==========================================================================

  rmm dut (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .s_det_tdata    (s_det_tdata),
    .s_det_tvalid   (s_det_tvalid),
    .s_det_tlast    (s_det_tlast),
    .s_det_tready   (s_det_tready),
    .s_map_tdata    (s_map_tdata),
    .s_map_tuser    (s_map_tuser),
    .s_map_tvalid   (s_map_tvalid),
    .s_map_tlast    (s_map_tlast),
    .s_map_tready   (s_map_tready),
    .m_res_tdata    (m_res_tdata),
    .m_res_tvalid   (m_res_tvalid),
    .m_res_tlast    (m_res_tlast),
    .m_res_tready   (m_res_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef struct packed {
    logic [127:0] data;
    logic [9:0]   user;
    logic         last;
    logic [31:0]  gate;
  } stream_item_t;

  typedef struct packed {
    logic [31:0] serial;
    logic [31:0] detections;
    logic [31:0] inliers;
    scores_t     scores;
  } expected_pass_t;

  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [31:0] id;
  } axil_request_t;

  // run control
  string          test_name;
  int unsigned    seed;
  real            period_ns;
  longint         watchdog_cycles;
  int             error_count;
  longint         cycle;
  bit             finished;

  // detection source
  stream_item_t   det_q[$];
  stream_item_t   det_current;
  bit             det_presenting;
  bit             det_abort;
  bit             det_pass_open;
  longint         pass_entry_edge;
  int             det_idle_pct;
  int             det_idle_burst;
  int             det_idle_left;
  longint         det_transfers;
  longint         det_count;
  longint         det_last_edge;

  // throughput window
  bit             measure_on;
  longint         measure_first_edge;
  longint         measure_last_edge;
  longint         measure_count;

  // map source
  stream_item_t   map_q[$];
  stream_item_t   map_current;
  bit             map_presenting;
  bit             map_abort;
  int             map_idle_pct;
  int             map_idle_left;
  longint         map_transfers;
  longint         map_count;
  longint         map_last_edge;

  // result sink and scoreboard
  expected_pass_t expected_q[$];
  expected_pass_t deferred_q[$];
  int             res_ready_pct;
  int             res_idle_burst;
  int             res_idle_left;
  bit             res_hold;
  bit             res_held;
  logic [63:0]    res_held_data;
  logic           res_held_last;
  int             beat_index;
  longint         pass_count;
  longint         passes_received;
  longint         inlier_total;
  longint         result_last_edge;
  int             pass_serial;

  // AXI4-Lite master
  axil_request_t  axil_q[$];
  axil_request_t  axil_current;
  bit             axil_busy;
  bit             axil_aw_pending;
  bit             axil_w_pending;
  bit             axil_ar_pending;
  bit             axil_b_wait;
  bit             axil_r_wait;
  bit             axil_accepted;
  bit             axil_response_seen;
  int             axil_wait_cycles;
  int             axil_ready_pct;
  int             axil_next_id;
  int             axil_completed;
  logic [31:0]    axil_data_by_id [int];
  bit             axil_aborted_by_id [int];
  longint         axil_edge_by_id [int];
  int             axil_accept_latency;

  // register model
  param_set_t     staging;
  param_set_t     pending;
  bit             apply_pending;
  longint         apply_edge;
  int             apply_writes;

  // reset history
  logic           core_seen1;
  logic           core_seen2;
  logic           axil_seen1;
  bit             checks_armed = 1'b0;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL (%0d errors) test=%s seed=%0d", error_count, test_name, seed);
      $error("testbench found %0d errors", error_count);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("BENCH ERROR cycle %0d: %s", cycle, message);
    if (error_count >= 20) begin
      finish_run();
    end
  endfunction

  function automatic void note(string message);
    $display("BENCH NOTE cycle %0d: %s", cycle, message);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    period_ns = 0.6944;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("BENCH NOTE clk period %0.4f ns", period_ns);
    end
    clk      = 1'b0;
    axil_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk      = 1'b1;
      axil_clk = ~axil_clk;
      #(period_ns / 2.0);
      clk      = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle      <= cycle + 1;
    core_seen1 <= rst_n;
    core_seen2 <= core_seen1;
  end

  always @(posedge axil_clk) begin
    axil_seen1 <= axil_rst_n;
  end

  // ==========================================================================
  // Register model
  // ==========================================================================

  function automatic logic [11:0] lane_address(int lane, int field);
    return ADDRESS_LANE_BASE + 12'(16 * lane + 4 * field);
  endfunction

  function automatic bit is_staging(logic [11:0] address);
    logic [11:0] word;
    word = address & 12'hFFC;
    if (word >= ADDRESS_VX && word <= ADDRESS_BONUS) begin
      return 1'b1;
    end
    if (word >= ADDRESS_LANE_BASE && word < ADDRESS_LANE_BASE + 12'(16 * LANES)) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit is_mapped(logic [11:0] address);
    logic [11:0] word;
    word = address & 12'hFFC;
    if (is_staging(word)) begin
      return 1'b1;
    end
    if (word == ADDRESS_ID || word == ADDRESS_STATUS || word == ADDRESS_APPLY) begin
      return 1'b1;
    end
    if (word >= ADDRESS_PASSES && word <= ADDRESS_BUSY_CYCLES) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic [31:0] staging_value(param_set_t set, logic [11:0] address);
    logic [11:0] word;
    int          lane;
    int          field;
    word = address & 12'hFFC;
    case (word)
      ADDRESS_VX:        return {16'h0, set.vx};
      ADDRESS_VY:        return {16'h0, set.vy};
      ADDRESS_THRESHOLD: return {16'h0, set.threshold};
      ADDRESS_BONUS:     return {24'h0, set.bonus};
      default: begin
        lane  = int'(word - ADDRESS_LANE_BASE) / 16;
        field = (int'(word - ADDRESS_LANE_BASE) % 16) / 4;
        case (field)
          0:       return {16'h0, set.cos[lane]};
          1:       return {16'h0, set.sin[lane]};
          2:       return {16'h0, set.tx[lane]};
          default: return {16'h0, set.ty[lane]};
        endcase
      end
    endcase
  endfunction

  function automatic param_set_t staging_update(param_set_t set, logic [11:0] address,
                                                logic [31:0] data, logic [3:0] strobe);
    param_set_t  result;
    logic [31:0] value;
    logic [11:0] word;
    int          lane;
    int          field;
    result = set;
    word   = address & 12'hFFC;
    value  = staging_value(set, word);
    for (int b = 0; b < 4; b++) begin
      if (strobe[b]) begin
        value[8 * b +: 8] = data[8 * b +: 8];
      end
    end
    case (word)
      ADDRESS_VX:        result.vx        = value[15:0];
      ADDRESS_VY:        result.vy        = value[15:0];
      ADDRESS_THRESHOLD: result.threshold = value[15:0];
      ADDRESS_BONUS:     result.bonus     = value[7:0];
      default: begin
        lane  = int'(word - ADDRESS_LANE_BASE) / 16;
        field = (int'(word - ADDRESS_LANE_BASE) % 16) / 4;
        case (field)
          0:       result.cos[lane] = value[15:0];
          1:       result.sin[lane] = value[15:0];
          2:       result.tx[lane]  = value[15:0];
          default: result.ty[lane]  = value[15:0];
        endcase
      end
    endcase
    return result;
  endfunction

  // Expected read data where the register model knows it
  function automatic bit read_known(logic [11:0] address, output logic [31:0] value);
    logic [11:0] word;
    word = address & 12'hFFC;
    value = 32'h0;
    if (word == ADDRESS_ID) begin
      value = ID_VALUE;
      return 1'b1;
    end
    if (is_staging(word)) begin
      value = staging_value(staging, word);
      return 1'b1;
    end
    if (!is_mapped(word)) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Detection source
  // ==========================================================================

  function automatic void drive_detections();
    if (det_abort) begin
      det_presenting = 1'b0;
      det_abort      = 1'b0;
    end

    if (!det_presenting) begin
      if (det_idle_left > 0) begin
        det_idle_left--;
      end
      else if (det_q.size() > 0 && longint'(det_q[0].gate) <= map_transfers) begin
        if (det_idle_pct > 0 && int'($urandom_range(99)) < det_idle_pct) begin
          det_idle_left = int'($urandom_range(det_idle_burst - 1));
        end
        else begin
          det_current    = det_q.pop_front();
          det_presenting = 1'b1;
        end
      end
    end

    s_det_tvalid = det_presenting;
    if (det_presenting) begin
      s_det_tdata = det_current.data;
      s_det_tlast = det_current.last;
    end
    else begin
      s_det_tdata = {$urandom, $urandom, $urandom, $urandom};
      s_det_tlast = 1'($urandom);
    end

    if (det_presenting && s_det_tready === 1'b1) begin
      det_transfers++;
      det_count++;
      det_last_edge = cycle + 1;
      if (!det_pass_open) begin
        pass_entry_edge = cycle + 1;
      end
      det_pass_open = !det_current.last;
      if (measure_on) begin
        if (measure_count == 0) begin
          measure_first_edge = cycle + 1;
        end
        measure_last_edge = cycle + 1;
        measure_count++;
      end
      det_presenting = 1'b0;
    end
  endfunction

  // ==========================================================================
  // Map source
  // ==========================================================================

  function automatic void drive_map();
    if (map_abort) begin
      map_presenting = 1'b0;
      map_abort      = 1'b0;
    end

    if (!map_presenting) begin
      if (map_idle_left > 0) begin
        map_idle_left--;
      end
      else if (map_q.size() > 0 && longint'(map_q[0].gate) <= det_transfers) begin
        if (map_idle_pct > 0 && int'($urandom_range(99)) < map_idle_pct) begin
          map_idle_left = int'($urandom_range(3));
        end
        else begin
          map_current    = map_q.pop_front();
          map_presenting = 1'b1;
        end
      end
    end

    s_map_tvalid = map_presenting;
    if (map_presenting) begin
      s_map_tdata = map_current.data;
      s_map_tuser = map_current.user;
      s_map_tlast = map_current.last;
    end
    else begin
      s_map_tdata = {$urandom, $urandom, $urandom, $urandom};
      s_map_tuser = 10'($urandom);
      s_map_tlast = 1'($urandom);
    end

    if (map_presenting && s_map_tready === 1'b1) begin
      map_transfers++;
      map_count++;
      map_last_edge  = cycle + 1;
      map_presenting = 1'b0;
    end
  endfunction

  // ==========================================================================
  // Result sink and scoreboard
  // ==========================================================================

  function automatic void check_beat();
    logic [63:0] word;
    bit          last;
    if (expected_q.size() == 0) begin
      fail($sformatf("result beat %h (last %0b) with no pass outstanding", m_res_tdata, m_res_tlast));
      return;
    end
    word = result_beat(expected_q[0].scores, beat_index, int'(pass_count % 65536));
    last = (beat_index == BEATS - 1);
    if (m_res_tdata !== word || m_res_tlast !== last) begin
      fail($sformatf("pass serial %0d (number %0d) beat %0d: expected %h last %0b, seen %h last %0b",
                     expected_q[0].serial, pass_count % 65536, beat_index, word, last,
                     m_res_tdata, m_res_tlast));
    end
    beat_index++;
    if (last || m_res_tlast === 1'b1) begin
      void'(expected_q.pop_front());
      pass_count++;
      passes_received++;
      beat_index       = 0;
      result_last_edge = cycle + 1;
    end
  endfunction

  function automatic void drive_results();
    if (res_hold) begin
      m_res_tready = 1'b0;
    end
    else if (res_idle_left > 0) begin
      res_idle_left--;
      m_res_tready = 1'b0;
    end
    else if (res_ready_pct >= 100 || int'($urandom_range(99)) < res_ready_pct) begin
      m_res_tready = 1'b1;
    end
    else begin
      m_res_tready  = 1'b0;
      res_idle_left = int'($urandom_range(res_idle_burst - 1));
    end

    if (!checks_armed) begin
      return;
    end

    if (res_held && core_seen1 === 1'b0) begin
      res_held = 1'b0;
    end
    if (res_held) begin
      if (m_res_tvalid !== 1'b1 || m_res_tdata !== res_held_data || m_res_tlast !== res_held_last) begin
        fail($sformatf("result beat changed before its transfer: was %h, now valid %b data %h",
                       res_held_data, m_res_tvalid, m_res_tdata));
      end
      res_held = 1'b0;
    end

    if (m_res_tvalid === 1'b1) begin
      if (m_res_tready) begin
        check_beat();
      end
      else begin
        res_held      = 1'b1;
        res_held_data = m_res_tdata;
        res_held_last = m_res_tlast;
      end
    end
    else if (m_res_tvalid !== 1'b0) begin
      fail("m_res_tvalid unknown");
    end
  endfunction

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  function automatic void axil_complete(logic [31:0] data, bit aborted);
    axil_data_by_id[int'(axil_current.id)]    = data;
    axil_aborted_by_id[int'(axil_current.id)] = aborted;
    axil_completed++;
    axil_busy       = 1'b0;
    axil_aw_pending = 1'b0;
    axil_w_pending  = 1'b0;
    axil_ar_pending = 1'b0;
    axil_b_wait     = 1'b0;
    axil_r_wait     = 1'b0;
  endfunction

  function automatic void axil_write_effect();
    logic [11:0] word;
    word = axil_current.address & 12'hFFC;
    axil_edge_by_id[int'(axil_current.id)] = cycle + 1;
    if (is_staging(word)) begin
      staging = staging_update(staging, word, axil_current.data, axil_current.strobe);
    end
    else if (word == ADDRESS_APPLY && axil_current.strobe[0] && axil_current.data[0]) begin
      pending       = staging;
      apply_pending = 1'b1;
      apply_edge    = cycle + 1;
      apply_writes++;
    end
  endfunction

  function automatic void drive_axil();
    bit          aw_transfer;
    bit          w_transfer;
    bit          ar_transfer;
    bit          b_transfer;
    bit          r_transfer;
    bit          in_reset;
    logic [31:0] expected;

    if (axil_clk !== 1'b0) begin
      return;
    end

    // outputs during reset
    in_reset = (axil_seen1 === 1'b0);
    if (checks_armed) begin
      if (in_reset) begin
        if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0 ||
            s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0) begin
          fail($sformatf("AXI4-Lite handshake output not 0 in reset: aw %b w %b ar %b b %b r %b",
                         s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
        end
      end
      else if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid})) begin
        fail("AXI4-Lite handshake output unknown");
      end
    end

    // next request
    if (!axil_busy && axil_q.size() > 0) begin
      axil_current     = axil_q.pop_front();
      axil_busy        = 1'b1;
      axil_aw_pending  = axil_current.write;
      axil_w_pending   = axil_current.write;
      axil_ar_pending  = !axil_current.write;
      axil_b_wait      = 1'b0;
      axil_r_wait      = 1'b0;
      axil_accepted    = 1'b0;
      axil_wait_cycles = 0;
    end

    s_axil_awvalid = axil_aw_pending;
    s_axil_wvalid  = axil_w_pending;
    s_axil_arvalid = axil_ar_pending;
    s_axil_awaddr  = axil_aw_pending ? axil_current.address : 12'($urandom);
    s_axil_wdata   = axil_w_pending ? axil_current.data : $urandom;
    s_axil_wstrb   = axil_w_pending ? axil_current.strobe : 4'($urandom);
    s_axil_araddr  = axil_ar_pending ? axil_current.address : 12'($urandom);
    s_axil_bready  = (axil_ready_pct >= 100) || (int'($urandom_range(99)) < axil_ready_pct);
    s_axil_rready  = (axil_ready_pct >= 100) || (int'($urandom_range(99)) < axil_ready_pct);

    aw_transfer = axil_aw_pending && s_axil_awready === 1'b1;
    w_transfer  = axil_w_pending && s_axil_wready === 1'b1;
    ar_transfer = axil_ar_pending && s_axil_arready === 1'b1;
    b_transfer  = checks_armed && s_axil_bready && s_axil_bvalid === 1'b1;
    r_transfer  = checks_armed && s_axil_rready && s_axil_rvalid === 1'b1;

    // latency limit of 3 axil cycles for acceptance and for the response
    if (axil_busy) begin
      axil_wait_cycles++;
    end
    if (axil_busy && !in_reset && axil_rst_n === 1'b1) begin
      if (!axil_accepted && axil_wait_cycles >= 3 && !aw_transfer && !w_transfer && !ar_transfer) begin
        fail($sformatf("AXI4-Lite %s %03h not accepted within 3 axil cycles",
                       axil_current.write ? "write" : "read", axil_current.address));
        axil_wait_cycles = -1000;
      end
      if (axil_accepted && (s_axil_bvalid === 1'b1 || s_axil_rvalid === 1'b1)) begin
        axil_response_seen = 1'b1;
      end
      if (axil_accepted && !axil_response_seen && axil_wait_cycles >= 3) begin
        fail($sformatf("AXI4-Lite %s %03h: no response within 3 axil cycles",
                       axil_current.write ? "write" : "read", axil_current.address));
        axil_wait_cycles = -1000;
      end
    end

    // request channels
    if (aw_transfer != w_transfer && axil_aw_pending && axil_w_pending) begin
      fail("AXI4-Lite slave accepted AW and W in different cycles");
    end
    if (aw_transfer) begin
      axil_aw_pending = 1'b0;
    end
    if (w_transfer) begin
      axil_w_pending = 1'b0;
    end
    if (axil_busy && axil_current.write && !axil_accepted && !axil_aw_pending && !axil_w_pending) begin
      axil_accepted       = 1'b1;
      axil_response_seen  = 1'b0;
      axil_b_wait         = 1'b1;
      axil_accept_latency = axil_wait_cycles;
      axil_wait_cycles    = 0;
      axil_write_effect();
    end
    if (ar_transfer) begin
      axil_ar_pending     = 1'b0;
      axil_accepted       = 1'b1;
      axil_response_seen  = 1'b0;
      axil_r_wait         = 1'b1;
      axil_accept_latency = axil_wait_cycles;
      axil_wait_cycles    = 0;
      axil_edge_by_id[int'(axil_current.id)] = cycle + 1;
    end

    // response channels
    if (b_transfer) begin
      if (!axil_b_wait || aw_transfer) begin
        fail("AXI4-Lite B response without an accepted write");
      end
      else begin
        if (s_axil_bresp !== 2'b00) begin
          fail($sformatf("AXI4-Lite BRESP %b", s_axil_bresp));
        end
        axil_complete(32'h0, 1'b0);
      end
    end
    if (r_transfer) begin
      if (!axil_r_wait || ar_transfer) begin
        fail("AXI4-Lite R response without an accepted read");
      end
      else begin
        if (s_axil_rresp !== 2'b00) begin
          fail($sformatf("AXI4-Lite RRESP %b", s_axil_rresp));
        end
        if (read_known(axil_current.address, expected) && s_axil_rdata !== expected) begin
          fail($sformatf("AXI4-Lite read %03h: expected %08h, seen %08h", axil_current.address,
                         expected, s_axil_rdata));
        end
        axil_complete(s_axil_rdata, 1'b0);
      end
    end

    // reset of the slave
    if (axil_rst_n === 1'b0) begin
      staging       = param_reset_value();
      pending       = param_reset_value();
      apply_pending = 1'b0;
      apply_writes  = 0;
      if (axil_busy && axil_accepted) begin
        axil_complete(32'h0, 1'b1);
      end
      axil_wait_cycles = 0;
    end
  endfunction

  // ==========================================================================
  // Core reset follower
  // ==========================================================================

  function automatic void check_core_outputs();
    if (checks_armed) begin
      if (core_seen1 === 1'b0 || core_seen2 === 1'b0) begin
        if (s_det_tready !== 1'b0 || s_map_tready !== 1'b0 || m_res_tvalid !== 1'b0) begin
          fail($sformatf("stream handshake output not 0 in core reset: det ready %b map ready %b res valid %b",
                         s_det_tready, s_map_tready, m_res_tvalid));
        end
      end
      else if ($isunknown({s_det_tready, s_map_tready, m_res_tvalid})) begin
        fail("stream handshake output unknown");
      end
    end
  endfunction

  function automatic void follow_core_reset();
    if (rst_n === 1'b0) begin
      expected_q.delete();
      beat_index      = 0;
      pass_count      = 0;
      passes_received = 0;
      det_count       = 0;
      map_count       = 0;
      inlier_total    = 0;
      res_held        = 1'b0;
      det_pass_open   = 1'b0;
      // APPLY flag and pending set kept
    end
  endfunction

  always @(negedge clk) begin
    check_core_outputs();
    drive_detections();
    drive_map();
    drive_results();
    drive_axil();
    follow_core_reset();
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %0d cycles", cycle));
      finish_run();
    end
  end

  // Test procedures live in a class so that each becomes its own routine in simulation
  class Bench;

    // ==========================================================================
    // Main-thread primitives
    // ==========================================================================

    // The main thread acts 10 ps after each falling clk edge, after the drivers
    static task automatic step(int count = 1);
      repeat (count) begin
        @(negedge clk);
        #0.01;
      end
    endtask

    static function automatic int axil_post(bit write, logic [11:0] address, logic [31:0] data,
                                     logic [3:0] strobe);
      axil_request_t request;
      request.write   = write;
      request.address = address;
      request.data    = data;
      request.strobe  = strobe;
      request.id      = 32'(axil_next_id);
      axil_next_id++;
      axil_q.push_back(request);
      return int'(request.id);
    endfunction

    static task automatic axil_wait(int id);
      int limit;
      limit = 0;
      while (axil_completed <= id) begin
        step();
        limit++;
        if (limit > 2000) begin
          fail($sformatf("AXI4-Lite request %0d never completed", id));
          finish_run();
        end
      end
    endtask

    static task automatic axil_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
      int id;
      id = axil_post(1'b1, address, data, strobe);
      axil_wait(id);
    endtask

    static task automatic axil_read(logic [11:0] address, output logic [31:0] data);
      int id;
      id = axil_post(1'b0, address, 32'h0, 4'h0);
      axil_wait(id);
      data = axil_data_by_id[id];
    endtask

    static task automatic expect_read(logic [11:0] address, logic [31:0] expected, string what);
      logic [31:0] data;
      axil_read(address, data);
      if (data !== expected) begin
        fail($sformatf("%s (%03h): expected %08h, seen %08h", what, address, expected, data));
      end
    endtask

    static task automatic write_staging(param_set_t set);
      for (int a = 0; a < 4; a++) begin
        if (staging_value(set, ADDRESS_VX + 12'(4 * a)) != staging_value(staging, ADDRESS_VX + 12'(4 * a))) begin
          axil_write(ADDRESS_VX + 12'(4 * a), staging_value(set, ADDRESS_VX + 12'(4 * a)));
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        for (int field = 0; field < 4; field++) begin
          if (staging_value(set, lane_address(lane, field)) != staging_value(staging, lane_address(lane, field))) begin
            axil_write(lane_address(lane, field), staging_value(set, lane_address(lane, field)));
          end
        end
      end
      if (staging != set) begin
        fail("staging model differs from the written set");
      end
    endtask

    static task automatic apply_set();
      axil_write(ADDRESS_APPLY, 32'h1);
    endtask

    static task automatic set_params(param_set_t set);
      write_staging(set);
      apply_set();
    endtask

    static task automatic expect_apply_read(string what);
      expect_read(ADDRESS_APPLY, {31'h0, apply_pending}, what);
    endtask

    // A pass start at a clk edge takes the pending set. A start at or before the edge
    // that loaded the set took the earlier one, so APPLY stays 1.
    static function automatic void take_pending(longint start_edge);
      if (start_edge > apply_edge) begin
        apply_pending = 1'b0;
      end
    endfunction

    // A pass planned now issues its first detection at least three edges later, after
    // every APPLY write already accepted.
    static function automatic void take_at_next_pass();
      take_pending(cycle + 3);
    endfunction

    // ==========================================================================
    // Stimulus generation
    // ==========================================================================

    static detection_t build_q[$];

    static function automatic int random_range(int low, int high);
      return low + int'($urandom_range(high - low));
    endfunction

    static function automatic logic [15:0] clamp16(longint value);
      return 16'(saturate16(value));
    endfunction

    static function automatic void build_detection(param_set_t set, int spread, int outlier_pct,
                                            int center_x = 0, int center_y = 0);
      detection_t d;
      int         x;
      int         y;
      int         largest;
      longint     prediction;
      longint     offset;
      x       = random_range(-spread, spread);
      y       = random_range(-spread, spread);
      largest = (x < 0 ? -x : x) > (y < 0 ? -y : y) ? (x < 0 ? -x : x) : (y < 0 ? -y : y);
      if (largest == 0) begin
        largest = 1;
      end
      d.x       = 16'(center_x + x);
      d.y       = 16'(center_y + y);
      d.cos     = 16'((x * 16384) / largest);
      d.sin     = 16'((y * 16384) / largest);
      d.rcs     = 4'($urandom);
      d.doppler = 16'h0;
      prediction = predicted_doppler(d, set);
      if (int'($urandom_range(99)) < outlier_pct) begin
        offset = longint'(set.threshold) + 1 + longint'($urandom_range(400));
        if ($urandom_range(1) == 1) begin
          offset = -offset;
        end
      end
      else begin
        offset = longint'($urandom_range(2 * int'(set.threshold > 600 ? 600 : set.threshold))) -
                 longint'(set.threshold > 600 ? 600 : set.threshold);
      end
      d.doppler = clamp16(prediction + offset);
      build_q.push_back(d);
    endfunction

    static function automatic void build_random(param_set_t set, int count, int spread = 2600, int outlier_pct = 12);
      for (int i = 0; i < count; i++) begin
        build_detection(set, spread, outlier_pct);
      end
    endfunction

    static function automatic param_set_t realistic_params();
      param_set_t set;
      int         s;
      set           = param_reset_value();
      set.vx        = 16'(random_range(1200, 2400));
      set.vy        = 16'(random_range(-300, 300));
      set.threshold = 16'(random_range(40, 160));
      set.bonus     = 8'(random_range(2, 24));
      for (int lane = 0; lane < LANES; lane++) begin
        s            = random_range(-1800, 1800);
        set.sin[lane] = 16'(s);
        set.cos[lane] = 16'(16384 - (s * s) / 32768);
        set.tx[lane]  = 16'(random_range(1700, 2400));
        set.ty[lane]  = 16'(random_range(1700, 2400));
      end
      return set;
    endfunction

    static function automatic param_set_t wild_params();
      param_set_t set;
      set.vx        = 16'($urandom);
      set.vy        = 16'($urandom);
      set.threshold = 16'($urandom);
      set.bonus     = 8'($urandom);
      for (int lane = 0; lane < LANES; lane++) begin
        set.cos[lane] = 16'($urandom);
        set.sin[lane] = 16'($urandom);
        set.tx[lane]  = 16'($urandom);
        set.ty[lane]  = 16'($urandom);
      end
      return set;
    endfunction

    static function automatic logic [127:0] random_patch(int density);
      logic [127:0] data;
      for (int c = 0; c < 16; c++) begin
        data[8 * c +: 4]     = (int'($urandom_range(99)) < density) ? 4'(random_range(1, 15)) : 4'h0;
        data[8 * c + 4 +: 4] = 4'($urandom);
      end
      return data;
    endfunction

    // ==========================================================================
    // Planning: expectations in the order the design must process the work
    // ==========================================================================

    static function automatic expected_pass_t expect_build(param_set_t set);
      expected_pass_t expected;
      scores_t        scores;
      int             inliers;
      scores  = '0;
      inliers = 0;
      foreach (build_q[i]) begin
        scores = accumulate(scores, build_q[i], set);
        if (gate_inlier(build_q[i], set)) begin
          inliers++;
        end
      end
      expected.serial     = 32'(pass_serial);
      expected.detections = 32'(build_q.size());
      expected.inliers    = 32'(inliers);
      expected.scores     = scores;
      pass_serial++;
      return expected;
    endfunction

    static function automatic void push_expected(expected_pass_t expected);
      expected_q.push_back(expected);
      inlier_total += longint'(expected.inliers);
    endfunction

    // Sends the built detections as one pass, each gated on a map transfer count
    static function automatic void send_build(longint gate = 0);
      stream_item_t item;
      foreach (build_q[i]) begin
        item.data = detection_word(build_q[i], {$urandom, 12'($urandom)});
        item.user = 10'h0;
        item.last = (i == build_q.size() - 1);
        item.gate = 32'(gate);
        det_q.push_back(item);
      end
      build_q.delete();
    endfunction

    static function automatic void send_pass(param_set_t set);
      push_expected(expect_build(set));
      send_build();
      take_at_next_pass();
    endfunction

    static function automatic void send_tile(int patches[$], logic [127:0] contents[$], longint gate = 0,
                                      bit close = 1'b1);
      stream_item_t item;
      foreach (patches[i]) begin
        map_write_patch(patches[i], contents[i]);
        item.data = contents[i];
        item.user = 10'(patches[i]);
        item.last = close && (i == patches.size() - 1);
        item.gate = 32'(gate);
        map_q.push_back(item);
      end
    endfunction

    // Transfer count at which a gated word may go, at most the detections queued so far
    static function automatic longint detection_gate(int offset);
      int queued;
      queued = det_q.size() + (det_presenting ? 1 : 0);
      return det_transfers + longint'(offset < queued ? offset : queued);
    endfunction

    // A tile that rewrites the current content, so its order against passes is free
    static function automatic void send_same_tile(int first, int count, longint gate = 0, bit close = 1'b1);
      int           patches[$];
      logic [127:0] contents[$];
      for (int i = 0; i < count; i++) begin
        patches.push_back((first + 37 * i) % PATCHES);
        contents.push_back(map_read_patch((first + 37 * i) % PATCHES));
      end
      send_tile(patches, contents, gate, close);
    endfunction

    static task automatic load_map(int density);
      int           patches[$];
      logic [127:0] contents[$];
      for (int p = 0; p < PATCHES; p++) begin
        patches.push_back(p);
        contents.push_back(random_patch(density));
      end
      send_tile(patches, contents);
      wait_streams(4000);
    endtask

    // ==========================================================================
    // Waiting and checking
    // ==========================================================================

    static task automatic wait_streams(int limit);
      int waited;
      waited = 0;
      while (det_q.size() > 0 || det_presenting || map_q.size() > 0 || map_presenting) begin
        step();
        waited++;
        if (waited > limit) begin
          fail($sformatf("input streams not taken within %0d cycles (det %0d left, map %0d left)",
                         limit, det_q.size(), map_q.size()));
          finish_run();
        end
      end
    endtask

    static task automatic wait_idle(int limit = 20000);
      int waited;
      wait_streams(limit);
      waited = 0;
      while (expected_q.size() > 0) begin
        step();
        waited++;
        if (waited > limit) begin
          fail($sformatf("%0d passes outstanding after %0d cycles (no result progress)", expected_q.size(), limit));
          finish_run();
        end
      end
      step(24);
    endtask

    static task automatic check_counters(string where);
      expect_read(ADDRESS_DETECTIONS, 32'(det_count), {where, ": DETECTIONS"});
      expect_read(ADDRESS_INLIERS, 32'(inlier_total), {where, ": INLIERS"});
      expect_read(ADDRESS_MAP_WORDS, 32'(map_count), {where, ": MAP_WORDS"});
      expect_read(ADDRESS_PASSES, 32'(passes_received), {where, ": PASSES"});
      expect_read(ADDRESS_STATUS, STATUS_IDLE, {where, ": STATUS"});
    endtask

    // Counters of an idle core shortly after its reset
    static task automatic check_reset_counters(string where);
      logic [31:0] data;
      expect_read(ADDRESS_PASSES, 32'h0, {"PASSES ", where});
      expect_read(ADDRESS_DETECTIONS, 32'h0, {"DETECTIONS ", where});
      expect_read(ADDRESS_INLIERS, 32'h0, {"INLIERS ", where});
      expect_read(ADDRESS_MAP_WORDS, 32'h0, {"MAP_WORDS ", where});
      expect_read(ADDRESS_BUSY_CYCLES, 32'h0, {"BUSY_CYCLES ", where});
      axil_read(ADDRESS_STALL_CYCLES, data);
      if (data == 32'h0 || data > 32'd400) begin
        fail($sformatf("STALL_CYCLES %s: %0d", where, data));
      end
    endtask

    // Quiet counters: BUSY_CYCLES holds and STALL_CYCLES counts every cycle
    static task automatic check_idle_counters(string where);
      logic [31:0] busy_first;
      logic [31:0] busy_second;
      logic [31:0] stall_first;
      logic [31:0] stall_second;
      longint      first_edge;
      longint      second_edge;
      longint      delta;
      axil_read(ADDRESS_BUSY_CYCLES, busy_first);
      axil_read(ADDRESS_STALL_CYCLES, stall_first);
      first_edge = cycle;
      step(40);
      axil_read(ADDRESS_BUSY_CYCLES, busy_second);
      axil_read(ADDRESS_STALL_CYCLES, stall_second);
      second_edge = cycle;
      if (busy_second !== busy_first) begin
        fail($sformatf("%s: BUSY_CYCLES moved while idle (%0d -> %0d)", where, busy_first, busy_second));
      end
      delta = longint'(stall_second - stall_first);
      if (delta < second_edge - first_edge - 12 || delta > second_edge - first_edge + 12) begin
        fail($sformatf("%s: STALL_CYCLES rose by %0d over about %0d idle cycles", where, delta,
                       second_edge - first_edge));
      end
    endtask

    static task automatic quiesce_and_check(string where);
      wait_idle();
      check_counters(where);
    endtask

    // ==========================================================================
    // Reset sequences
    // ==========================================================================

    // phase 0: the first edge that samples rst_n low is also an axil_clk edge
    static task automatic core_reset_assert(int phase);
      if (phase >= 0) begin
        while ((axil_clk == 1'b0) != (phase == 0)) begin
          step();
        end
      end
      rst_n = 1'b0;
    endtask

    static task automatic core_reset_release();
      rst_n = 1'b1;
      release_deferred();
    endtask

    static task automatic core_reset(int length, int phase);
      core_reset_assert(phase);
      step(length);
      core_reset_release();
    endtask

    static task automatic axil_reset_assert();
      while (axil_clk != 1'b0) begin
        step();
      end
      axil_rst_n = 1'b0;
    endtask

    static task automatic axil_reset(int length);
      axil_reset_assert();
      step(2 * length);
      axil_rst_n = 1'b1;
    endtask

    static function automatic void abort_streams();
      det_q.delete();
      map_q.delete();
      det_abort = 1'b1;
      map_abort = 1'b1;
    endfunction

    static function automatic void release_deferred();
      while (deferred_q.size() > 0) begin
        push_expected(deferred_q.pop_front());
        take_at_next_pass();
      end
    endfunction

    // ==========================================================================
    // Test: workload
    // ==========================================================================

    static task automatic test_workload();
      param_set_t set;
      int         total;
      real        throughput;
      load_map(55);
      set = realistic_params();
      set_params(set);
      res_ready_pct = 100;
      det_idle_pct  = 0;
      measure_on    = 1'b1;
      total         = 0;
      while (total < 4200) begin
        build_random(set, random_range(33, 72));
        total += build_q.size();
        send_pass(set);
      end
      wait_idle();
      measure_on = 1'b0;
      throughput = 100.0 * real'(measure_count) / real'(measure_last_edge - measure_first_edge + 1);
      $display("FIGURE throughput_pct %0.2f", throughput);
      note($sformatf("workload: %0d detections in %0d passes, %0d cycles", measure_count, passes_received,
                     measure_last_edge - measure_first_edge + 1));
      check_counters("workload");
    endtask

    // ==========================================================================
    // Test: forced stall
    // ==========================================================================

    static task automatic test_stall();
      param_set_t  set;
      logic [31:0] stall_before;
      logic [31:0] stall_after;
      logic [31:0] busy_before;
      logic [31:0] busy_after;
      logic [31:0] detections_before;
      logic [31:0] detections_after;
      longint      window_start;
      longint      window_end;
      longint      window;
      longint      stall_delta;
      longint      busy_delta;
      longint      detections_delta;
      real         stall_pct;
      int          total;
      load_map(55);
      set = realistic_params();
      set_params(set);

      axil_read(ADDRESS_STALL_CYCLES, stall_before);
      window_start = cycle;
      axil_read(ADDRESS_BUSY_CYCLES, busy_before);
      axil_read(ADDRESS_DETECTIONS, detections_before);

      det_idle_pct   = 38;
      det_idle_burst = 6;
      res_ready_pct  = 55;
      res_idle_burst = 8;
      total          = 0;
      while (total < 2400) begin
        if ($urandom_range(9) == 0) begin
          build_random(set, random_range(1, 8));
        end
        else begin
          build_random(set, random_range(20, 90));
        end
        total += build_q.size();
        send_pass(set);
      end
      wait_streams(20000);
      while (expected_q.size() > 0) begin
        step();
      end

      axil_read(ADDRESS_STALL_CYCLES, stall_after);
      window_end = cycle;
      axil_read(ADDRESS_BUSY_CYCLES, busy_after);
      axil_read(ADDRESS_DETECTIONS, detections_after);

      window           = window_end - window_start;
      stall_delta      = longint'(stall_after - stall_before);
      busy_delta       = longint'(busy_after - busy_before);
      detections_delta = longint'(detections_after - detections_before);
      stall_pct        = 100.0 * real'(stall_delta) / real'(window);
      $display("FIGURE stall_pct %0.2f", stall_pct);
      note($sformatf("stall window %0d cycles, stall %0d, busy %0d, detections %0d",
                     window, stall_delta, busy_delta, detections_delta));
      if (detections_delta != longint'(total)) begin
        fail($sformatf("DETECTIONS rose by %0d, %0d were sent", detections_delta, total));
      end
      if (busy_delta < detections_delta || busy_delta > window + 8) begin
        fail($sformatf("BUSY_CYCLES rose by %0d over %0d cycles with %0d detections", busy_delta, window,
                       detections_delta));
      end
      if (stall_delta + detections_delta > window + 8) begin
        fail($sformatf("STALL_CYCLES %0d plus %0d issued detections exceed the %0d-cycle window",
                       stall_delta, detections_delta, window));
      end
      det_idle_pct  = 0;
      res_ready_pct = 100;
      quiesce_and_check("stall");
      check_idle_counters("stall");
    endtask

    // ==========================================================================
    // Test: register map and APPLY (DR-11, RF-1, APPLY against a pass start)
    // ==========================================================================

    static task automatic check_register_map();
      logic [31:0] data;
      logic [11:0] unmapped [8];
      expect_read(ADDRESS_ID, ID_VALUE, "ID");
      expect_read(ADDRESS_STATUS, STATUS_IDLE, "STATUS after reset");
      expect_read(ADDRESS_APPLY, 32'h0, "APPLY after reset");
      for (int a = 0; a < 4; a++) begin
        axil_read(ADDRESS_VX + 12'(4 * a), data);
      end
      check_reset_counters("after reset");
      for (int lane = 0; lane < LANES; lane++) begin
        for (int field = 0; field < 4; field++) begin
          axil_read(lane_address(lane, field), data);
        end
      end

      // unmapped addresses
      unmapped = '{12'h00C, 12'h020, 12'h03C, 12'h058, 12'h0FC, 12'h100 + 12'(16 * LANES), 12'h800, 12'hFFC};
      foreach (unmapped[i]) begin
        axil_write(unmapped[i], 32'hFFFF_FFFF);
        axil_read(unmapped[i], data);
      end

      // read-only registers ignore writes
      axil_write(ADDRESS_ID, 32'h1234_5678);
      axil_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
      axil_write(ADDRESS_DETECTIONS, 32'h0000_0100);
      axil_write(ADDRESS_STALL_CYCLES, 32'h0);
      expect_read(ADDRESS_ID, ID_VALUE, "ID after a write");
      expect_read(ADDRESS_DETECTIONS, 32'h0, "DETECTIONS after a write");

      // byte enables and address bits 1:0
      axil_write(ADDRESS_THRESHOLD, 32'hAAAA_1234, 4'b0001);
      axil_read(ADDRESS_THRESHOLD, data);
      axil_write(ADDRESS_THRESHOLD | 12'h2, 32'h5555_5678, 4'b1110);
      axil_read(ADDRESS_THRESHOLD | 12'h1, data);
      axil_write(lane_address(LANES - 1, 2), 32'hFFFF_8001, 4'b0011);
      axil_read(lane_address(LANES - 1, 2), data);
      axil_write(ADDRESS_BONUS, 32'h0000_A5C3, 4'b0010);
      axil_read(ADDRESS_BONUS, data);
      axil_write(ADDRESS_BONUS, 32'hFFFF_FF7E, 4'b1111);
      axil_read(ADDRESS_BONUS, data);

      // APPLY needs bit 0 with its byte enable
      axil_write(ADDRESS_APPLY, 32'hFFFF_FFFE);
      axil_write(ADDRESS_APPLY, 32'h0000_0001, 4'b1110);
      expect_apply_read("APPLY after writes without bit 0");
    endtask

    // Scores of the built detections under one set, without planning a pass
    static function automatic scores_t build_scores(param_set_t set);
      scores_t scores;
      scores = '0;
      foreach (build_q[i]) begin
        scores = accumulate(scores, build_q[i], set);
      end
      return scores;
    endfunction

    static task automatic test_apply();
      param_set_t     set_a;
      param_set_t     set_b;
      param_set_t     set_c;
      param_set_t     set_d;
      param_set_t     sets [2];
      expected_pass_t old_pass;
      expected_pass_t new_pass;
      int             current;
      int             id;
      longint         first_transfer;
      longint         entry;
      longint         target;
      longint         offset;
      int             length;
      int             seen [int];
      int             reads_after;
      int             reads;
      longint         sample;
      logic [31:0]    expected;

      check_register_map();
      load_map(60);

      // DR-11: APPLY while idle, staging writes after it, then a pass
      set_a = realistic_params();
      set_b = realistic_params();
      write_staging(set_a);
      apply_set();
      for (int i = 0; i < 3; i++) begin
        expect_read(ADDRESS_APPLY, 32'h1, "APPLY while the applied set waits");
        step(20);
      end
      write_staging(set_b);
      expect_read(ADDRESS_APPLY, 32'h1, "APPLY after staging writes");
      build_random(set_a, 40);
      send_pass(set_a);
      wait_idle();
      expect_apply_read("APPLY after the pass took the set");
      apply_set();
      expect_read(ADDRESS_APPLY, 32'h1, "APPLY after the second write");
      build_random(set_b, 1);
      send_pass(set_b);
      wait_idle();
      expect_read(ADDRESS_APPLY, 32'h0, "APPLY after a one-detection pass");
      check_counters("apply idle");

      // Two APPLY writes before a pass start. APPLY reads 1 until the pass takes the second
      // set, and after idle the pass's first detection issues two edges after its transfer.
      set_c = mutate_params(set_b);
      set_d = mutate_params(set_c);
      write_staging(set_c);
      apply_set();
      write_staging(set_d);
      apply_set();
      for (int i = 0; i < 3; i++) begin
        expect_read(ADDRESS_APPLY, 32'h1, "APPLY after two writes before a pass start");
        step(10);
      end
      build_random(set_d, 30);
      if (build_scores(set_c) == build_scores(set_d)) begin
        fail("bench: the first and second APPLY sets score the same");
      end
      entry = pass_entry_edge;
      send_pass(set_d);
      reads_after = 0;
      reads       = 0;
      while (reads_after < 2) begin
        id = axil_post(1'b0, ADDRESS_APPLY, 32'h0, 4'h0);
        axil_wait(id);
        reads++;

        // read data load at the handshake edge from the flag before it
        sample   = axil_edge_by_id[id];
        expected = 32'h1;
        if (pass_entry_edge != entry && sample > pass_entry_edge + 2) begin
          expected = 32'h0;
          reads_after++;
        end
        if (axil_data_by_id[id] !== expected) begin
          fail($sformatf("APPLY read at edge %0d, pass entry at edge %0d: expected %0d, seen %0d", sample,
                         pass_entry_edge, expected, axil_data_by_id[id]));
        end
        if (reads > 40) begin
          fail("bench: the pass after two APPLY writes never started");
          break;
        end
      end
      wait_idle();
      expect_apply_read("APPLY after the pass took the second set");

      // APPLY against a pass start at steady occupancy. The second pass's first detection enters
      // the FIFO at edge e and issues at edge e + 2, so an APPLY accepted at e + 2 misses it.
      sets[0] = set_d;
      sets[1] = realistic_params();
      current = 0;
      res_ready_pct = 100;
      det_idle_pct  = 0;
      for (int trial = 0; trial < 12; trial++) begin
        write_staging(sets[1 - current]);
        length         = 48 + (trial % 2);
        first_transfer = det_transfers;
        build_random(sets[current], length);
        send_pass(sets[current]);
        build_random(sets[current], 40);
        old_pass = expect_build(sets[current]);
        new_pass = expect_build(sets[1 - current]);
        send_build();

        // aim the APPLY acceptance at the second pass's entry plus 1 to 4 edges
        while (det_transfers == first_transfer) begin
          step();
        end
        entry  = det_last_edge + longint'(length);
        target = entry + 1 + longint'(trial / 4) + longint'(trial % 2);
        while (cycle + 2 + 2 * longint'(axil_accept_latency - 1) < target) begin
          step();
        end
        id = axil_post(1'b1, ADDRESS_APPLY, 32'h1, 4'hF);
        while (det_transfers < first_transfer + longint'(length) + 1) begin
          step();
        end
        entry = det_last_edge;
        axil_wait(id);
        offset = axil_edge_by_id[id] - entry;
        seen[int'(offset)] = 1;

        // The pass takes the new set at entry + 2 only if that follows the APPLY's edge.
        if (entry + 2 > apply_edge) begin
          push_expected(new_pass);
          current = 1 - current;
        end
        else begin
          push_expected(old_pass);
        end
        take_pending(entry + 2);
        expect_apply_read($sformatf("APPLY after its response, APPLY at entry + %0d", offset));
        step(8);
        expect_apply_read($sformatf("APPLY after a pass start with APPLY at entry + %0d", offset));
        wait_idle();
        if (offset > 1) begin
          build_random(sets[1 - current], 5);
          send_pass(sets[1 - current]);
          current = 1 - current;
          wait_idle();
          expect_read(ADDRESS_APPLY, 32'h0, "APPLY after the next pass took the set");
        end
      end
      foreach (seen[o]) begin
        note($sformatf("APPLY accepted at pass entry %0d edges", o));
      end
      // issue one edge after the APPLY, at the same edge and one edge before it
      for (int o = 1; o <= 3; o++) begin
        if (!seen.exists(o)) begin
          fail($sformatf("no trial accepted APPLY at pass entry + %0d", o));
        end
      end
      check_counters("apply");
    endtask

    // ==========================================================================
    // Test: new parameter set before every pass (DR-2)
    // ==========================================================================

    static task automatic test_params();
      param_set_t  now_set;
      param_set_t  next_set;
      logic [31:0] data;
      int          length;
      int          waited;
      longint      entry;

      load_map(60);
      now_set = realistic_params();
      set_params(now_set);
      res_ready_pct = 100;
      det_idle_pct  = 0;

      // Passes back to back: each set is applied once the pass before it has started, and the
      // next pass follows that pass's last detection directly.
      length = 80;
      build_random(now_set, length);
      send_pass(now_set);
      for (int k = 0; k < 14; k++) begin
        next_set = mutate_params(now_set);
        write_staging(next_set);
        waited = 0;
        data   = 32'h1;
        while (data != 32'h0) begin
          axil_read(ADDRESS_APPLY, data);
          waited++;
          if (waited > 200) begin
            fail("APPLY never returned to 0 after a pass start");
            finish_run();
          end
        end
        apply_set();
        now_set = next_set;
        if (det_q.size() == 0 && !det_presenting) begin
          note($sformatf("pass %0d had ended before the next set was applied", k));
        end
        length = (k % 4 == 2) ? 1 : random_range(70, 100);
        build_random(now_set, length);
        send_pass(now_set);
      end
      wait_idle();
      check_counters("params long");

      // One-detection passes in pairs, the second starting while the first is in the pipeline.
      // The second pass's APPLY is accepted at least 6 edges after the first detection enters,
      // which bounds the entry-to-issue time of a detection reaching an empty FIFO at 5 edges.
      for (int k = 0; k < 10; k++) begin
        next_set       = mutate_params(now_set);
        next_set.bonus = 8'(random_range(100, 255));
        write_staging(next_set);
        build_random(now_set, 1, 2600, 0);
        send_pass(now_set);
        entry = det_transfers;
        while (det_transfers == entry) begin
          step();
        end
        entry = det_last_edge;
        while (cycle < entry + 5) begin
          step();
        end
        apply_set();
        now_set = next_set;
        build_random(now_set, (k % 3 == 0) ? 3 : 1, 2600, 0);
        send_pass(now_set);
        wait_idle();
      end
      check_counters("params short");
    endtask

    // A set that differs in BONUS, THRESHOLD, one lane's translation and two more fields
    static function automatic param_set_t mutate_params(param_set_t set);
      param_set_t result;
      param_set_t fresh;
      int         lane;
      result           = set;
      fresh            = realistic_params();
      lane             = random_range(0, LANES - 1);
      result.bonus     = fresh.bonus ^ 8'h40;
      result.threshold = fresh.threshold;
      result.tx[lane]  = 16'(int'($signed(set.tx[lane])) + random_range(-96, 96));
      result.ty[lane]  = 16'(int'($signed(set.ty[lane])) + random_range(-96, 96));
      lane             = random_range(0, LANES - 1);
      case ($urandom_range(3))
        0: result.vx = fresh.vx;
        1: result.vy = fresh.vy;
        2: begin
          result.cos[lane] = fresh.cos[lane];
          result.sin[lane] = fresh.sin[lane];
        end
        default: result.tx[lane] = fresh.tx[lane];
      endcase
      return result;
    endfunction

    // ==========================================================================
    // Test: map tiles against passes (DR-4)
    // ==========================================================================

    static function automatic void build_region(param_set_t set, int count, int center_x, int center_y, int spread);
      for (int i = 0; i < count; i++) begin
        build_detection(set, spread, 5, center_x, center_y);
      end
    endfunction

    static function automatic void region_tile(int px0, int py0, int size, int density, longint gate);
      int           patches[$];
      logic [127:0] contents[$];
      for (int py = py0; py < py0 + size; py++) begin
        for (int px = px0; px < px0 + size; px++) begin
          patches.push_back(32 * py + px);
          contents.push_back(random_patch(density));
        end
      end
      send_tile(patches, contents, gate);
    endfunction

    static task automatic test_tiles();
      param_set_t     set;
      expected_pass_t held;
      longint         start;
      longint         map_start;
      load_map(50);
      set = param_reset_value();
      set.threshold = 16'd100;
      set.bonus     = 8'd9;
      for (int lane = 0; lane < LANES; lane++) begin
        set.cos[lane] = 16'(16384 - 40 * lane);
        set.sin[lane] = 16'(700 * lane - 1000);
        set.tx[lane]  = 16'(2048 + 20 * lane);
        set.ty[lane]  = 16'(2048 - 20 * lane);
      end
      set_params(set);
      res_ready_pct = 100;
      det_idle_pct  = 0;

      // tile between passes
      build_region(set, 40, 0, 0, 300);
      send_pass(set);
      wait_idle();
      region_tile(12, 12, 8, 70, 0);
      wait_streams(400);
      build_region(set, 40, 0, 0, 300);
      send_pass(set);
      wait_idle();

      // tile right after a pass, and the next pass right after the tile
      start     = det_transfers;
      map_start = map_transfers;
      build_region(set, 40, 0, 0, 300);
      send_pass(set);
      region_tile(12, 12, 8, 40, start + 40);
      build_region(set, 40, 0, 0, 300);
      push_expected(expect_build(set));
      send_build(map_start + 64);
      wait_idle();

      // pass right after a tile
      map_start = map_transfers;
      region_tile(13, 13, 6, 80, 0);
      build_region(set, 45, 0, 0, 300);
      push_expected(expect_build(set));
      send_build(map_start + 36);
      wait_idle();

      // both streams waiting at a pass boundary: the tile goes before the next pass
      start = det_transfers;
      build_region(set, 60, 0, 0, 300);
      send_pass(set);
      region_tile(12, 12, 8, 30, start + 12);
      build_region(set, 50, 0, 0, 300);
      push_expected(expect_build(set));
      send_build();
      wait_idle();

      // a tile arriving while a pass waits for its remaining detections
      start = det_transfers;
      build_region(set, 30, 0, 0, 300);
      held = expect_build(set);
      send_build_part(0, 12, 0);
      region_tile(14, 14, 4, 90, start + 12);
      send_build_part(12, 30, map_transfers + 1);
      push_expected(held);
      build_region(set, 30, 0, 0, 300);
      send_pass(set);
      wait_idle();

      // One-word tiles alternating with one-detection passes in two distant regions. Each tile
      // follows the pass before it directly and may overtake it, which that pass cannot see
      // because it reads only the other region. A pass waiting for a result-queue credit lets
      // every later tile overtake it, so each pass's results are awaited before the next tile.
      region_tile(16, 16, 1, 100, 0);
      for (int i = 0; i < 8; i++) begin
        map_start = map_transfers;
        while (map_q.size() > 0 || map_presenting) begin
          step();
        end
        build_region(set, 1, (i % 2 == 0) ? 0 : -1500, (i % 2 == 0) ? 0 : -1500, 40);
        push_expected(expect_build(set));
        start = det_transfers;
        send_build();
        region_tile((i % 2 == 0) ? 4 : 16, (i % 2 == 0) ? 4 : 16, 1, 100, start + 1);
        while (det_transfers == start || expected_q.size() > 0) begin
          step();
        end
      end
      wait_idle();
      check_counters("tiles");
    endtask

    static function automatic void send_build_part(int from, int to, longint gate);
      stream_item_t item;
      for (int i = from; i < to; i++) begin
        item.data = detection_word(build_q[i], {$urandom, 12'($urandom)});
        item.user = 10'h0;
        item.last = (i == build_q.size() - 1);
        item.gate = 32'(gate);
        det_q.push_back(item);
      end
      if (to >= build_q.size()) begin
        build_q.delete();
      end
    endfunction

    // ==========================================================================
    // Test: edge cases
    // ==========================================================================

    static function automatic void build_at_cell(int cx, int cy, int offset_x, int offset_y, logic [3:0] rcs);
      detection_t d;
      d.x       = 16'(32 * cx + offset_x);
      d.y       = 16'(32 * cy + offset_y);
      d.cos     = 16'h0;
      d.sin     = 16'h0;
      d.doppler = 16'h0;
      d.rcs     = rcs;
      build_q.push_back(d);
    endfunction

    static task automatic test_edges();
      param_set_t   set;
      int           cells [14];
      int           patches[$];
      logic [127:0] contents[$];
      logic [127:0] data;
      detection_t   d;
      longint       start;

      // map with a distinct value in every cell
      for (int p = 0; p < PATCHES; p++) begin
        for (int c = 0; c < 16; c++) begin
          data[8 * c +: 8] = 8'(((p % 32) * 4 + c % 4) * 7 + ((p / 32) * 4 + c / 4) * 3 + 1);
        end
        patches.push_back(p);
        contents.push_back(data);
      end
      send_tile(patches, contents);
      wait_streams(4000);
      res_ready_pct  = 70;
      res_idle_burst = 4;

      // window edges: identity lanes with small cell offsets
      set = param_reset_value();
      set.bonus = 8'd3;
      set.tx[1] = 16'd32;
      set.ty[1] = -16'sd32;
      set.tx[2] = -16'sd32;
      set.ty[2] = 16'd31;
      set.tx[3] = 16'd1;
      set.ty[3] = -16'sd1;
      set_params(set);
      cells = '{-4, -3, -2, -1, 0, 1, 2, 64, 125, 126, 127, 128, 129, 130};
      foreach (cells[i]) begin
        foreach (cells[j]) begin
          build_at_cell(cells[i], cells[j], (i + j) % 32, 31 - (i * j) % 32, 4'(i + j));
        end
        send_pass(set);
      end
      wait_idle();

      // rounding half up and cell boundaries
      set.cos[0] = 16'd8192;
      set.sin[0] = 16'd0;
      set.cos[1] = 16'd8192;
      set.sin[1] = 16'd8192;
      set.cos[2] = -16'sd8192;
      set.sin[2] = 16'd8192;
      set.tx[2]  = 16'd2048;
      set.ty[2]  = 16'd2048;
      set.cos[3] = 16'd16383;
      set.sin[3] = -16'sd1;
      set_params(set);
      for (int x = -3; x <= 3; x++) begin
        for (int k = 0; k < 4; k++) begin
          d = '0;
          d.x   = 16'(64 * k + 2 * x + 1 - 1 + (x % 2 == 0 ? 1 : 0) + 61);
          d.y   = 16'(64 * k - 2 * x + 63);
          d.rcs = 4'(k);
          build_q.push_back(d);
        end
        send_pass(set);
      end
      wait_idle();

      // coordinate saturation: sums beyond 16 bits that would wrap into the window
      set.cos[0] = 16'd32767;
      set.sin[0] = -16'sd32768;
      set.tx[0]  = 16'd0;
      set.ty[0]  = -16'sd2000;
      set.cos[1] = 16'd32767;
      set.sin[1] = 16'd0;
      set.tx[1]  = -16'sd32768;
      set.ty[1]  = -16'sd32768;
      set.cos[2] = -16'sd32768;
      set.sin[2] = 16'd0;
      set.tx[2]  = 16'd32767;
      set.ty[2]  = 16'd32767;
      set.cos[3] = -16'sd32768;
      set.sin[3] = -16'sd32768;
      set.tx[3]  = 16'd32767;
      set.ty[3]  = -16'sd32768;
      set_params(set);
      for (int k = 0; k < 6; k++) begin
        d = '0;
        d.x = 16'd32767;
        d.y = 16'(1002 + 31 * k);
        build_q.push_back(d);
        d.x = 16'(16900 + 600 * k);
        d.y = 16'(17000 + 500 * k);
        build_q.push_back(d);
        d.x = -16'sd32768;
        d.y = 16'(-32768 + 700 * k);
        build_q.push_back(d);
        d.x = 16'(-17000 - 400 * k);
        d.y = 16'(-16500 - 400 * k);
        build_q.push_back(d);
        for (int r = 0; r < 6; r++) begin
          d.x   = 16'($urandom);
          d.y   = 16'($urandom);
          d.rcs = 4'($urandom);
          build_q.push_back(d);
        end
        send_pass(set);
      end
      wait_idle();
      for (int k = 0; k < 6; k++) begin
        set = wild_params();
        set_params(set);
        build_random(set, 30, 32767, 30);
        send_pass(set);
        wait_idle();
      end

      // gate: threshold edges and the widest prediction
      set = param_reset_value();
      set.vx        = -16'sd32768;
      set.vy        = -16'sd32768;
      set.threshold = 16'd0;
      set.bonus     = 8'd1;
      for (int lane = 0; lane < LANES; lane++) begin
        set.tx[lane] = 16'(2048 + 64 * lane);
        set.ty[lane] = 16'd2048;
      end
      set_params(set);
      for (int k = 0; k < 4; k++) begin
        for (int i = 0; i < 12; i++) begin
          d = '0;
          d.x   = 16'(random_range(-1500, 1500));
          d.y   = 16'(random_range(-1500, 1500));
          d.cos = (i % 3 == 0) ? -16'sd32768 : 16'($urandom);
          d.sin = (i % 3 == 0) ? -16'sd32768 : 16'($urandom);
          d.rcs = 4'($urandom);
          d.doppler = clamp16(predicted_doppler(d, set) + longint'(i % 3) - 1);
          build_q.push_back(d);
        end
        send_pass(set);
      end
      wait_idle();
      set.threshold = 16'hFFFF;
      set.vx        = 16'd32767;
      set.vy        = 16'd32767;
      set_params(set);
      for (int k = 0; k < 3; k++) begin
        for (int i = 0; i < 12; i++) begin
          d = '0;
          d.x       = 16'(random_range(-1500, 1500));
          d.y       = 16'(random_range(-1500, 1500));
          d.cos     = (i % 2 == 0) ? 16'd32767 : -16'sd32768;
          d.sin     = (i % 2 == 0) ? 16'd32767 : -16'sd32768;
          d.doppler = (i % 4 < 2) ? -16'sd32768 : 16'd32767;
          d.rcs     = 4'($urandom);
          build_q.push_back(d);
        end
        send_pass(set);
      end
      set.threshold = 16'd37;
      set.vx        = 16'd1500;
      set.vy        = -16'sd200;
      set_params(set);
      for (int i = 0; i < 20; i++) begin
        d = '0;
        d.x       = 16'(random_range(-1500, 1500));
        d.y       = 16'(random_range(-1500, 1500));
        d.cos     = 16'($urandom);
        d.sin     = 16'($urandom);
        d.rcs     = 4'($urandom);
        d.doppler = clamp16(predicted_doppler(d, set) + ((i % 4 < 2) ? 37 : 38) * ((i % 2 == 0) ? 1 : -1));
        build_q.push_back(d);
      end
      send_pass(set);
      wait_idle();

      // ties: identical lanes, a uniform map region, and passes scoring nothing
      set = param_reset_value();
      set.bonus = 8'd2;
      for (int lane = 0; lane < LANES; lane++) begin
        set.tx[lane] = 16'd2048;
        set.ty[lane] = 16'd2048;
      end
      set_params(set);
      build_region(set, 25, 0, 0, 400);
      send_pass(set);
      start = det_transfers + 25;
      patches.delete();
      contents.delete();
      for (int py = 4; py < 12; py++) begin
        for (int px = 4; px < 12; px++) begin
          patches.push_back(32 * py + px);
          contents.push_back({16{8'h57}});
        end
      end
      send_tile(patches, contents, start);
      for (int k = 0; k < 3; k++) begin
        for (int i = 0; i < 10; i++) begin
          d = '0;
          d.x   = 16'(random_range(-1500, -1000 + 300 * k));
          d.y   = 16'(random_range(-1500, -1000));
          d.rcs = 4'(4 + k);
          build_q.push_back(d);
        end
        send_pass(set);
      end
      wait_idle();
      set.threshold = 16'd0;
      set.vx        = 16'd100;
      set_params(set);
      for (int k = 0; k < 3; k++) begin
        for (int i = 0; i < 5; i++) begin
          d = '0;
          d.cos     = 16'd16384;
          d.doppler = 16'd1000;
          d.x       = 16'(random_range(-1500, 1500));
          build_q.push_back(d);
        end
        send_pass(set);
      end
      wait_idle();

      // one-detection passes under back-pressure
      set = realistic_params();
      set_params(set);
      res_ready_pct = 30;
      for (int k = 0; k < 12; k++) begin
        build_random(set, 1, 2600, 20);
        send_pass(set);
      end
      wait_idle();

      // score saturation: a long pass on full cells with the largest bonus
      res_ready_pct = 100;
      patches.delete();
      contents.delete();
      for (int py = 12; py < 20; py++) begin
        for (int px = 12; px < 20; px++) begin
          patches.push_back(32 * py + px);
          contents.push_back({16{8'h5F}});
        end
      end
      send_tile(patches, contents);
      set = param_reset_value();
      set.bonus = 8'd255;
      for (int lane = 0; lane < LANES; lane++) begin
        set.tx[lane] = 16'(2048 + 32 * lane);
        set.ty[lane] = 16'(2048 - 16 * lane);
      end
      set_params(set);
      for (int i = 0; i < 4000; i++) begin
        d = '0;
        d.x   = 16'(random_range(-300, 200));
        d.y   = 16'(random_range(-200, 300));
        d.rcs = 4'(4 + i % 3);
        build_q.push_back(d);
      end
      send_pass(set);
      wait_idle(30000);
      check_counters("edges");
    endtask

    // ==========================================================================
    // Test: result queue against a stopped result stream (DR-1)
    // ==========================================================================

    // A tile end issues beside a pass end that waits for a credit, and the
    // full flag raised before the tile arrived holds the drain for one cycle.
    // The drain counts issue slots only, so stall_q stays 0 for 11 cycles: the
    // tile-end slot, then nine drain slots and the cycle the full flag takes to
    // reach stall_q (engine specification, sections 5, 6.2 and 6.3).
    static task automatic drain_under_stall(param_set_t set);
      logic [31:0] stall_first;
      logic [31:0] stall_second;
      logic [31:0] stall_third;
      longint      first_edge;
      longint      second_edge;
      longint      third_edge;
      longint      running;
      det_idle_pct = 0;
      map_idle_pct = 0;
      res_hold     = 1'b1;

      // both entries occupied
      for (int k = 0; k < 2; k++) begin
        build_random(set, 1, 2600, 10);
        send_pass(set);
      end
      wait_streams(200);
      step(60);

      // held pipeline counts every cycle
      axil_read(ADDRESS_STALL_CYCLES, stall_first);
      first_edge = cycle;
      step(20);
      axil_read(ADDRESS_STALL_CYCLES, stall_second);
      second_edge = cycle;
      if (longint'(stall_second - stall_first) != second_edge - first_edge) begin
        fail($sformatf("STALL_CYCLES rose by %0d over %0d held cycles", stall_second - stall_first,
                       second_edge - first_edge));
      end

      // pass end ahead of tile end
      build_random(set, 1, 2600, 10);
      send_pass(set);
      step();
      send_same_tile(random_range(0, 1023), 1);
      step(60);
      axil_read(ADDRESS_STALL_CYCLES, stall_third);
      third_edge = cycle;
      running    = (third_edge - second_edge) - longint'(stall_third - stall_second);
      if (running != 11) begin
        fail($sformatf("drain beside a waiting pass end: stall_q 0 for %0d cycles, expected 11", running));
      end

      res_hold = 1'b0;
      wait_idle();
      check_counters("drain under stall");
    endtask

    static task automatic test_queue();
      param_set_t  set;
      logic [31:0] data;
      longint      start;
      longint      received;
      load_map(55);
      set = realistic_params();
      set_params(set);
      det_idle_pct = 0;

      for (int round = 0; round < 3; round++) begin
        res_hold = 1'b1;
        for (int k = 0; k < 8; k++) begin
          build_random(set, (round == 2 && k % 2 == 1) ? 40 : 1, 2600, 10);
          send_pass(set);
        end
        step(150);
        axil_read(ADDRESS_STATUS, data);
        if (data[4:3] !== 2'd2) begin
          fail($sformatf("STATUS RESULTS with a stopped result stream: expected 2, seen %0d", data[4:3]));
        end
        if (data[2] !== 1'b1) begin
          fail("STATUS STALL not set with a full result queue");
        end
        received = passes_received;
        step(30);
        if (passes_received != received) begin
          fail("a result left while m_res_tready was 0");
        end
        res_hold = 1'b0;
        res_ready_pct = (round == 1) ? 40 : 100;
        wait_idle();
        check_counters($sformatf("queue round %0d", round));
      end

      drain_under_stall(set);

      // full rate with at least 8R+1 detections a pass
      res_ready_pct = 100;
      measure_on    = 1'b1;
      measure_count = 0;
      for (int k = 0; k < 12; k++) begin
        build_random(set, BEATS + (k % 3), 2600, 10);
        send_pass(set);
      end
      wait_idle();
      measure_on = 1'b0;
      if (measure_last_edge - measure_first_edge + 1 != measure_count) begin
        fail($sformatf("passes of %0d detections: %0d detections took %0d cycles", BEATS, measure_count,
                       measure_last_edge - measure_first_edge + 1));
      end
      check_counters("queue full rate");
    endtask

    // ==========================================================================
    // Test: pauses mid-pass and a last pass with no further traffic (DR-10)
    // ==========================================================================

    static task automatic test_pause();
      param_set_t  set;
      logic [31:0] data;
      longint      start;
      load_map(55);
      set = realistic_params();
      set_params(set);
      res_ready_pct = 100;

      // pause lengths 1 to 10 cycles mid-pass
      for (int pause = 1; pause <= 10; pause++) begin
        start = det_transfers;
        build_random(set, 36);
        push_expected(expect_build(set));
        send_build_part(0, 12, 0);
        wait_streams(200);
        step(pause);
        send_build_part(12, 13, 0);
        wait_streams(200);
        step(pause % 4);
        send_build_part(13, 36, 0);
      end
      wait_idle();

      // status while a pass waits mid-way
      build_random(set, 20);
      push_expected(expect_build(set));
      send_build_part(0, 10, 0);
      wait_streams(200);
      step(30);
      axil_read(ADDRESS_STATUS, data);
      if (data !== 32'h5) begin
        fail($sformatf("STATUS while a pass waits for detections: expected 00000005, seen %08h", data));
      end
      send_build_part(10, 20, 0);
      wait_idle();

      // status while a tile waits mid-way
      send_same_tile(100, 8, 0, 1'b0);
      wait_streams(200);
      step(30);
      axil_read(ADDRESS_STATUS, data);
      if (data !== 32'h6) begin
        fail($sformatf("STATUS while a tile waits for words: expected 00000006, seen %08h", data));
      end
      send_same_tile(300, 3);
      wait_idle();

      // random pauses with back-pressure
      det_idle_pct   = 30;
      det_idle_burst = 12;
      res_ready_pct  = 60;
      res_idle_burst = 20;
      for (int k = 0; k < 20; k++) begin
        build_random(set, random_range(1, 60));
        send_pass(set);
      end
      wait_idle();

      // a last pass with no traffic after it
      det_idle_pct  = 0;
      res_ready_pct = 100;
      for (int k = 0; k < 4; k++) begin
        build_random(set, (k == 0) ? 1 : random_range(2, 50));
        send_pass(set);
        wait_streams(200);
        start = cycle;
        while (expected_q.size() > 0) begin
          step();
          if (cycle - start > 200) begin
            fail("results of the last pass did not leave without further traffic");
            finish_run();
          end
        end
        step(60);
      end
      check_counters("pause");
    endtask

    // ==========================================================================
    // Test: random mixed traffic
    // ==========================================================================

    static task automatic test_random();
      param_set_t set;
      int         burst_passes;
      load_map(random_range(20, 90));
      axil_ready_pct = 60;
      for (int burst = 0; burst < 10; burst++) begin
        set = ($urandom_range(3) == 0) ? wild_params() : realistic_params();
        set_params(set);
        det_idle_pct   = random_range(0, 50);
        det_idle_burst = random_range(1, 10);
        map_idle_pct   = random_range(0, 40);
        res_ready_pct  = random_range(20, 100);
        res_idle_burst = random_range(1, 30);
        burst_passes   = random_range(2, 10);
        for (int k = 0; k < burst_passes; k++) begin
          build_random(set, ($urandom_range(3) == 0) ? random_range(1, 4) : random_range(5, 80));
          send_pass(set);
        end
        if ($urandom_range(1) == 1) begin
          wait_streams(20000);
          wait_idle();
          region_tile(random_range(0, 27), random_range(0, 27), 4, random_range(10, 90), 0);
        end
        else begin
          send_same_tile(random_range(0, 1023), random_range(1, 20), detection_gate(5));
        end
        wait_idle();
        check_counters($sformatf("random burst %0d", burst));
      end
    endtask

    // ==========================================================================
    // Tests: resets
    // ==========================================================================

    // Random passes on the applied set and order-free tiles
    static function automatic void background_traffic(int passes);
      for (int k = 0; k < passes; k++) begin
        build_random(pending, ($urandom_range(4) == 0) ? random_range(1, 3) : random_range(10, 60));
        send_pass(pending);
        if ($urandom_range(2) == 0) begin
          send_same_tile(random_range(0, 1023), random_range(1, 12), detection_gate(random_range(0, 40)));
        end
      end
    endfunction

    static function automatic void randomize_flow();
      det_idle_pct   = random_range(0, 40);
      det_idle_burst = random_range(1, 8);
      map_idle_pct   = random_range(0, 30);
      res_ready_pct  = random_range(30, 100);
      res_idle_burst = random_range(1, 12);
    endfunction

    // Detections and map words presented through the reset and in its first cycle after it
    static function automatic void reset_attempts(param_set_t set);
      abort_streams();
      build_random(set, random_range(1, 40));
      deferred_q.push_back(expect_build(set));
      send_build();
      send_same_tile(random_range(0, 1023), 4);
    endfunction

    static task automatic finish_reset_trial(string where);
      wait_idle();
      check_counters(where);
      expect_apply_read({where, ": APPLY"});
    endtask

    // A minimum-length core reset whose first edge finds a pass end in the
    // issue register, then a pass that must read its own scores in every lane
    static task automatic reset_behind_pass_end();
      expected_pass_t expected;
      longint         target;
      det_idle_pct  = 0;
      map_idle_pct  = 0;
      res_ready_pct = 100;
      wait_idle();
      build_random(pending, 40);
      send_pass(pending);
      wait_idle();

      // After idle, a detection taken at edge a issues at edge a + 2.
      build_random(pending, 1);
      send_pass(pending);
      target = det_transfers + 1;
      while (det_transfers < target) begin
        step();
      end
      step(2);
      core_reset(2, -1);
      step(4);

      // Every lane must score, so that a stale result entry cannot pass unseen.
      build_random(pending, 30);
      expected = expect_build(pending);
      for (int lane = 0; lane < LANES; lane++) begin
        if (expected.scores[SCORERS * lane +: SCORERS] == '0) begin
          fail($sformatf("bench: the pass after the reset scores nothing in lane %0d", lane));
        end
      end
      push_expected(expected);
      send_build();
      take_at_next_pass();
      finish_reset_trial("core reset behind a pass end");
    endtask

    static task automatic test_reset_core();
      param_set_t  set;
      param_set_t  next;
      logic [31:0] data;
      int          id;
      longint      target;
      load_map(55);
      set = realistic_params();
      set_params(set);

      // mid-traffic, minimum length, starting and ending at both clk phases against axil_clk
      for (int trial = 0; trial < 8; trial++) begin
        randomize_flow();
        background_traffic(random_range(3, 8));
        step(random_range(10, 400));
        core_reset_assert(trial % 2);
        reset_attempts(pending);
        step(2 + trial / 4);
        core_reset_release();
        id = axil_post(1'b0, ADDRESS_VX, 32'h0, 4'h0);
        finish_reset_trial($sformatf("core reset trial %0d", trial));
        if (trial == 3) begin
          set = realistic_params();
          set_params(set);
        end
      end

      // Reset of an idle core with an applied set pending: counters, status, APPLY and
      // staging after it, and the first pass after the reset takes the pending set.
      det_idle_pct  = 0;
      res_ready_pct = 100;
      next = mutate_params(pending);
      write_staging(next);
      apply_set();
      core_reset(2, 0);
      step(4);
      check_reset_counters("after a core reset");
      expect_read(ADDRESS_STATUS, STATUS_IDLE, "STATUS after a core reset");
      expect_read(ADDRESS_APPLY, 32'h1, "APPLY pending across a core reset");
      axil_read(ADDRESS_TX_LANE0, data);
      build_random(pending, 30);
      if (build_scores(pending) == build_scores(set)) begin
        fail("bench: the pending and the earlier set score the same");
      end
      send_pass(pending);
      wait_idle();
      expect_read(ADDRESS_APPLY, 32'h0, "APPLY after the first pass after a core reset");
      check_counters("core reset idle");

      // One APPLY taken by a pass, then a core reset alone, with an odd and then an even
      // number of APPLY writes since the AXI4-Lite reset. APPLY reads 0 after the reset.
      for (int parity = 1; parity >= 0; parity--) begin
        if ((apply_writes + 1) % 2 != parity) begin
          set_params(mutate_params(pending));
        end
        next = mutate_params(pending);
        set_params(next);
        build_random(next, 20);
        send_pass(next);
        wait_idle();
        expect_read(ADDRESS_APPLY, 32'h0, "APPLY after the pass took the set");
        if (apply_writes % 2 != parity) begin
          fail($sformatf("bench: %0d APPLY writes, parity %0d intended", apply_writes, parity));
        end
        core_reset(2, parity);
        step(4);
        expect_read(ADDRESS_APPLY, 32'h0,
                    $sformatf("APPLY after a core reset, %0d APPLY writes since the AXI4-Lite reset", apply_writes));
        build_random(pending, 20);
        send_pass(pending);
        wait_idle();
        expect_read(ADDRESS_APPLY, 32'h0, "APPLY after the first pass after the core reset");
        check_counters($sformatf("core reset after a taken APPLY, parity %0d", parity));
      end

      // A core reset that first acts at the issue of a pass's first detection, with a set
      // pending. That pass start takes no set, so APPLY stays 1 and the next pass takes it.
      // The cut pass is lost, and the reset clears its expectation.
      next = mutate_params(pending);
      set = pending;
      write_staging(next);
      apply_set();
      build_random(next, 1);
      push_expected(expect_build(next));
      send_build();
      target = det_transfers + 1;
      while (det_transfers < target) begin
        step();
      end
      step();
      core_reset(2, -1);
      step(4);
      expect_read(ADDRESS_APPLY, 32'h1, "APPLY after a core reset at a pass start");
      build_random(pending, 30);
      if (build_scores(pending) == build_scores(set)) begin
        fail("bench: the pending and the earlier set score the same");
      end
      send_pass(pending);
      wait_idle();
      expect_read(ADDRESS_APPLY, 32'h0, "APPLY after the pass that took the set");
      check_counters("core reset at a pass start");
      reset_behind_pass_end();

      // long reset with AXI4-Lite accesses during it
      background_traffic(4);
      step(100);
      core_reset_assert(1);
      abort_streams();
      step(6);
      expect_read(ADDRESS_DETECTIONS, 32'h0, "DETECTIONS during a core reset");
      expect_read(ADDRESS_PASSES, 32'h0, "PASSES during a core reset");
      expect_read(ADDRESS_INLIERS, 32'h0, "INLIERS during a core reset");
      expect_read(ADDRESS_MAP_WORDS, 32'h0, "MAP_WORDS during a core reset");
      expect_read(ADDRESS_STALL_CYCLES, 32'h0, "STALL_CYCLES during a core reset");
      expect_read(ADDRESS_BUSY_CYCLES, 32'h0, "BUSY_CYCLES during a core reset");
      axil_read(ADDRESS_STATUS, data);
      if (data[1:0] !== 2'b00 || data[4:3] !== 2'b00) begin
        fail($sformatf("STATUS during a core reset: %08h", data));
      end
      axil_read(ADDRESS_THRESHOLD, data);
      if (rst_n !== 1'b0) begin
        fail("bench: long core reset ended before its reads");
      end
      core_reset_release();
      finish_reset_trial("long core reset");

      // core reset around an APPLY write, with a started pass in flight
      for (int offset = 0; offset < 8; offset++) begin
        next = realistic_params();
        write_staging(next);
        build_random(pending, 120);
        send_pass(pending);
        id = int'(det_transfers);
        while (det_transfers < longint'(id + 20)) begin
          step();
        end
        id = axil_post(1'b1, ADDRESS_APPLY, 32'h1, 4'hF);
        step(offset);
        core_reset_assert(offset % 2);
        abort_streams();
        note($sformatf("core reset from edge %0d", cycle + 1));
        step(2);
        core_reset_release();
        axil_wait(id);
        note($sformatf("APPLY accepted at edge %0d", axil_edge_by_id[id]));
        if (axil_aborted_by_id[id]) begin
          fail("APPLY write aborted by a core reset");
        end
        step(3);
        expect_apply_read("APPLY after a core reset around an APPLY");
        build_random(pending, 20);
        send_pass(pending);
        finish_reset_trial($sformatf("core reset around APPLY %0d", offset));
      end
    endtask

    static task automatic test_reset_axil();
      param_set_t  set;
      param_set_t  next;
      logic [31:0] data;
      int          id;
      int          second;
      int          cleared;
      int          kept;
      longint      started;
      load_map(55);

      for (int trial = 0; trial < 8; trial++) begin
        set = realistic_params();
        set_params(set);
        randomize_flow();
        res_ready_pct = 100;

        // a long pass on the applied set, already started
        build_random(set, random_range(150, 300));
        send_pass(set);
        started = det_transfers;
        while (det_transfers < started + 20) begin
          step();
        end
        next = realistic_params();
        write_staging(next);
        step(trial);

        // an access presented through the reset and taken in its first cycle after it
        axil_reset_assert();
        case (trial % 4)
          0: id = axil_post(1'b1, ADDRESS_BONUS, 32'h0000_0033, 4'hF);
          1: id = axil_post(1'b0, ADDRESS_THRESHOLD, 32'h0, 4'h0);
          2: id = axil_post(1'b1, ADDRESS_APPLY, 32'h1, 4'hF);
          default: id = axil_post(1'b0, ADDRESS_COS_LANE1, 32'h0, 4'h0);
        endcase
        step(4);
        axil_rst_n = 1'b1;
        second = axil_post(1'b0, ADDRESS_VX, 32'h0, 4'h0);
        axil_wait(second);
        note($sformatf("axil reset trial %0d: access accepted at edge %0d", trial, axil_edge_by_id[id]));
        if (axil_aborted_by_id[id]) begin
          fail("access presented during an axil reset was dropped");
        end

        // the pass in flight keeps its set and the next pass takes the reset values
        expect_read(ADDRESS_THRESHOLD, staging_value(staging, ADDRESS_THRESHOLD), "THRESHOLD after an axil reset");
        build_random(pending, 25);
        send_pass(pending);
        wait_idle();
        expect_apply_read($sformatf("APPLY after axil reset trial %0d", trial));
        check_counters($sformatf("axil reset trial %0d", trial));
      end

      // Around an APPLY write. An APPLY taken before the reset is cleared by it, and one
      // taken after it stays pending until the next pass.
      cleared = 0;
      kept    = 0;
      for (int offset = 0; offset < 6; offset++) begin
        set = realistic_params();
        write_staging(set);
        id = axil_post(1'b1, ADDRESS_APPLY, 32'h1, 4'hF);
        step(offset);
        axil_reset(2);
        axil_wait(id);
        step(2);
        note($sformatf("APPLY around an axil reset accepted at edge %0d, pending %0d", axil_edge_by_id[id],
                       apply_pending));
        if (apply_pending) begin
          kept++;
        end
        else begin
          cleared++;
        end
        expect_apply_read("APPLY after an axil reset around an APPLY");
        build_random(pending, 25);
        send_pass(pending);
        wait_idle();
        expect_apply_read("APPLY after the pass");
      end
      if (cleared == 0 || kept == 0) begin
        fail($sformatf("bench: APPLY cleared by the axil reset %0d times, taken after it %0d times", cleared, kept));
      end
      check_counters("axil reset");
    endtask

    // Schedules of both resets in clk cycles from a common start: core start, core length,
    // axil start, axil length (even values, axil_clk cycles times two)
    static task automatic both_resets(int kind);
      int schedule [6][4];
      int core_start;
      int core_end;
      int axil_start;
      int axil_end;
      schedule = '{'{0, 2, 0, 4}, '{2, 2, 0, 4}, '{0, 8, 2, 4}, '{0, 4, 2, 4}, '{2, 2, 0, 4}, '{4, 3, 0, 4}};
      core_start = schedule[kind][0];
      core_end   = schedule[kind][0] + schedule[kind][1];
      axil_start = schedule[kind][2];
      axil_end   = schedule[kind][2] + schedule[kind][3];
      while (axil_clk != 1'b0) begin
        step();
      end
      for (int t = 0; t <= 12; t++) begin
        if (t == core_start) begin
          rst_n = 1'b0;
          reset_attempts(param_reset_value());
        end
        if (t == core_end) begin
          core_reset_release();
        end
        if (t == axil_start) begin
          axil_rst_n = 1'b0;
        end
        if (t == axil_end) begin
          axil_rst_n = 1'b1;
        end
        step();
      end
    endtask

    static task automatic test_reset_both();
      param_set_t set;
      int         id;
      load_map(55);
      for (int trial = 0; trial < 9; trial++) begin
        set = realistic_params();
        set_params(set);
        randomize_flow();
        background_traffic(random_range(3, 8));
        step(random_range(10, 300));
        if (trial % 3 == 0) begin
          id = axil_post(1'b0, ADDRESS_STATUS, 32'h0, 4'h0);
        end
        else begin
          id = axil_post(1'b1, ADDRESS_TX_LANE0, 32'h0000_0777, 4'hF);
        end
        both_resets((trial + trial / 6) % 6);
        finish_reset_trial($sformatf("both resets trial %0d", trial));
        expect_read(ADDRESS_THRESHOLD, staging_value(staging, ADDRESS_THRESHOLD), "THRESHOLD after both resets");
      end
    endtask

  endclass

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    test_name = "workload";
    seed      = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    cycle             = 0;
    finished          = 1'b0;
    error_count       = 0;
    watchdog_cycles   = 150000;
    det_presenting    = 1'b0;
    det_abort         = 1'b0;
    det_pass_open     = 1'b0;
    pass_entry_edge   = 0;
    det_idle_pct      = 0;
    det_idle_burst    = 1;
    det_idle_left     = 0;
    det_transfers     = 0;
    det_count         = 0;
    det_last_edge     = 0;
    measure_on        = 1'b0;
    measure_first_edge = 0;
    measure_last_edge = 0;
    measure_count     = 0;
    map_presenting    = 1'b0;
    map_abort         = 1'b0;
    map_idle_pct      = 0;
    map_idle_left     = 0;
    map_transfers     = 0;
    map_count         = 0;
    map_last_edge     = 0;
    res_ready_pct     = 100;
    res_idle_burst    = 1;
    res_idle_left     = 0;
    res_hold          = 1'b0;
    res_held          = 1'b0;
    res_held_data     = '0;
    res_held_last     = 1'b0;
    beat_index        = 0;
    pass_count        = 0;
    passes_received   = 0;
    inlier_total      = 0;
    result_last_edge  = 0;
    pass_serial       = 0;
    axil_busy         = 1'b0;
    axil_aw_pending   = 1'b0;
    axil_w_pending    = 1'b0;
    axil_ar_pending   = 1'b0;
    axil_b_wait       = 1'b0;
    axil_r_wait       = 1'b0;
    axil_accepted     = 1'b0;
    axil_response_seen = 1'b0;
    axil_wait_cycles  = 0;
    axil_ready_pct    = 100;
    axil_next_id      = 0;
    axil_completed    = 0;
    axil_accept_latency = 1;
    staging           = param_reset_value();
    pending           = param_reset_value();
    apply_pending     = 1'b0;
    apply_edge        = 0;
    apply_writes      = 0;
    core_seen1        = 1'b0;
    core_seen2        = 1'b0;
    axil_seen1        = 1'b0;
    checks_armed      = 1'b0;
    map_clear();

    rst_n          = 1'b0;
    axil_rst_n     = 1'b0;
    scan_en        = 1'b0;
    scan_in        = 16'h0;
    s_det_tvalid   = 1'b0;
    s_det_tdata    = '0;
    s_det_tlast    = 1'b0;
    s_map_tvalid   = 1'b0;
    s_map_tdata    = '0;
    s_map_tuser    = '0;
    s_map_tlast    = 1'b0;
    m_res_tready   = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr  = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_bready  = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = '0;
    s_axil_rready  = 1'b0;

    $display("BENCH START test=%s seed=%0d", test_name, seed);
    @(negedge clk);
    #0.01;

    // Outputs count only once both resets have been sampled, since a gate
    // netlist starts from a random state.
    Bench::step(4);
    checks_armed = 1'b1;
    Bench::step(4);
    rst_n      = 1'b1;
    axil_rst_n = 1'b1;
    Bench::step(6);

    case (test_name)
      "workload":   Bench::test_workload();
      "stall":      Bench::test_stall();
      "apply":      Bench::test_apply();
      "params":     Bench::test_params();
      "tiles":      Bench::test_tiles();
      "edges":      Bench::test_edges();
      "queue":      Bench::test_queue();
      "pause":      Bench::test_pause();
      "random":     Bench::test_random();
      "reset_core": Bench::test_reset_core();
      "reset_axil": Bench::test_reset_axil();
      "reset_both": Bench::test_reset_both();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    if (expected_q.size() != 0) begin
      fail($sformatf("%0d passes never returned results", expected_q.size()));
    end
    note($sformatf("%0d cycles, %0d passes checked", cycle, pass_serial));
    finish_run();
  end

endmodule
