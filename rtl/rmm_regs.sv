// ----------------------------------------------------------------------------
// rmm_regs.sv : AXI4-Lite registers, parameter sets and counters
// ----------------------------------------------------------------------------

module rmm_regs #(
  parameter int LANES = 4
) (
  // AXI4-Lite slave, axil_clk
  input  logic                   axil_clk,
  input  logic                   axil_reset,
  input  logic                   axil_reset_request,
  input  logic                   scan_en,
  input  logic [11:0]            s_axil_awaddr,
  input  logic                   s_axil_awvalid,
  output logic                   s_axil_awready,
  input  logic [31:0]            s_axil_wdata,
  input  logic [3:0]             s_axil_wstrb,
  input  logic                   s_axil_wvalid,
  output logic                   s_axil_wready,
  output logic [1:0]             s_axil_bresp,
  output logic                   s_axil_bvalid,
  input  logic                   s_axil_bready,
  input  logic [11:0]            s_axil_araddr,
  input  logic                   s_axil_arvalid,
  output logic                   s_axil_arready,
  output logic [31:0]            s_axil_rdata,
  output logic [1:0]             s_axil_rresp,
  output logic                   s_axil_rvalid,
  input  logic                   s_axil_rready,

  // Pending parameter set, axil_clk
  output logic [15:0]            pending_vx,
  output logic [15:0]            pending_vy,
  output logic [15:0]            pending_threshold,
  output logic [7:0]             pending_bonus,
  output logic [LANES-1:0][15:0] pending_cos,
  output logic [LANES-1:0][15:0] pending_sin,
  output logic [LANES-1:0][15:0] pending_tx,
  output logic [LANES-1:0][15:0] pending_ty,

  // Core side, clk
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   parameter_taken,
  input  logic                   pass_active,
  input  logic                   tile_active,
  input  logic                   stall_q,
  input  logic [1:0]             results_held,
  input  logic                   pass_sent,
  input  logic                   detection_accepted,
  input  logic                   inlier_event,
  input  logic                   map_issued,
  input  logic                   busy
);

  // --------------------------------------------------------------------------
  // Register map, word addresses
  // --------------------------------------------------------------------------

  localparam logic [9:0] ID_ADDRESS           = 10'h000;
  localparam logic [9:0] STATUS_ADDRESS       = 10'h001;
  localparam logic [9:0] APPLY_ADDRESS        = 10'h002;
  localparam logic [9:0] VX_ADDRESS           = 10'h004;
  localparam logic [9:0] VY_ADDRESS           = 10'h005;
  localparam logic [9:0] THRESHOLD_ADDRESS    = 10'h006;
  localparam logic [9:0] BONUS_ADDRESS        = 10'h007;
  localparam logic [9:0] PASSES_ADDRESS       = 10'h010;
  localparam logic [9:0] DETECTIONS_ADDRESS   = 10'h011;
  localparam logic [9:0] INLIERS_ADDRESS      = 10'h012;
  localparam logic [9:0] MAP_WORDS_ADDRESS    = 10'h013;
  localparam logic [9:0] STALL_CYCLES_ADDRESS = 10'h014;
  localparam logic [9:0] BUSY_CYCLES_ADDRESS  = 10'h015;

  // Lane l register k sits at word 0x40 + 4l + k
  localparam logic [3:0] LANE_PAGE = 4'h1;
  localparam int         COS       = 0;
  localparam int         SIN       = 1;
  localparam int         TX        = 2;
  localparam int         TY        = 3;

  localparam logic [31:0] ID_VALUE = 32'h524D_0000 + 32'(LANES);

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------
  // AW and W are taken together, one write at a time, and B follows. Every
  // ready and valid drops at the first edge that samples the reset pin.

  logic axil_idle;
  logic write_fire;
  logic read_fire;

  assign axil_idle  = !axil_reset && !axil_reset_request;
  assign write_fire = s_axil_awready && s_axil_awvalid && s_axil_wvalid;
  assign read_fire  = s_axil_arready && s_axil_arvalid;

  always_ff @(posedge axil_clk) begin
    s_axil_awready <= axil_idle && s_axil_awvalid && s_axil_wvalid && !s_axil_awready && !s_axil_bvalid;
    s_axil_bvalid  <= axil_idle && (write_fire || (s_axil_bvalid && !s_axil_bready));
  end

  assign s_axil_wready = s_axil_awready;

  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  // --------------------------------------------------------------------------
  // Write decode
  // --------------------------------------------------------------------------

  logic [9:0]       write_word;
  logic             write_lane_page;
  logic [3:0]       write_lane;
  logic             apply_write;
  logic [1:0]       vx_bytes;
  logic [1:0]       vy_bytes;
  logic [1:0]       threshold_bytes;
  logic             bonus_byte;
  logic [1:0]       lane_bytes [LANES][4];

  assign write_word      = s_axil_awaddr[11:2];
  assign write_lane_page = write_word[9:6] == LANE_PAGE;
  assign write_lane      = write_word[5:2];

  assign apply_write     = write_fire && write_word == APPLY_ADDRESS && s_axil_wstrb[0] && s_axil_wdata[0];
  assign vx_bytes        = {2{write_fire && write_word == VX_ADDRESS}} & s_axil_wstrb[1:0];
  assign vy_bytes        = {2{write_fire && write_word == VY_ADDRESS}} & s_axil_wstrb[1:0];
  assign threshold_bytes = {2{write_fire && write_word == THRESHOLD_ADDRESS}} & s_axil_wstrb[1:0];
  assign bonus_byte      = write_fire && write_word == BONUS_ADDRESS && s_axil_wstrb[0];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int field = 0; field < 4; field++) begin
        lane_bytes[lane][field] = {2{write_fire && write_lane_page && write_lane == lane[3:0] && write_word[1:0] == field[1:0]}} & s_axil_wstrb[1:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Staging registers
  // --------------------------------------------------------------------------

  logic [15:0]            staging_vx;
  logic [15:0]            staging_vy;
  logic [15:0]            staging_threshold;
  logic [7:0]             staging_bonus;
  logic [LANES-1:0][15:0] staging_cos;
  logic [LANES-1:0][15:0] staging_sin;
  logic [LANES-1:0][15:0] staging_tx;
  logic [LANES-1:0][15:0] staging_ty;

  always_ff @(posedge axil_clk) begin
    if (axil_reset) begin
      staging_vx        <= 16'd0;
      staging_vy        <= 16'd0;
      staging_threshold <= 16'hFFFF;
      staging_bonus     <= 8'd0;
      staging_cos       <= {LANES{16'h4000}};
      staging_sin       <= '0;
      staging_tx        <= '0;
      staging_ty        <= '0;
    end
    else begin
      for (int byte_lane = 0; byte_lane < 2; byte_lane++) begin
        if (vx_bytes[byte_lane]) begin
          staging_vx[8*byte_lane +: 8] <= s_axil_wdata[8*byte_lane +: 8];
        end
        if (vy_bytes[byte_lane]) begin
          staging_vy[8*byte_lane +: 8] <= s_axil_wdata[8*byte_lane +: 8];
        end
        if (threshold_bytes[byte_lane]) begin
          staging_threshold[8*byte_lane +: 8] <= s_axil_wdata[8*byte_lane +: 8];
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane_bytes[lane][COS][byte_lane]) begin
            staging_cos[lane][8*byte_lane +: 8] <= s_axil_wdata[8*byte_lane +: 8];
          end
          if (lane_bytes[lane][SIN][byte_lane]) begin
            staging_sin[lane][8*byte_lane +: 8] <= s_axil_wdata[8*byte_lane +: 8];
          end
          if (lane_bytes[lane][TX][byte_lane]) begin
            staging_tx[lane][8*byte_lane +: 8] <= s_axil_wdata[8*byte_lane +: 8];
          end
          if (lane_bytes[lane][TY][byte_lane]) begin
            staging_ty[lane][8*byte_lane +: 8] <= s_axil_wdata[8*byte_lane +: 8];
          end
        end
      end
      if (bonus_byte) begin
        staging_bonus <= s_axil_wdata[7:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pending set
  // --------------------------------------------------------------------------

  logic pending_clock;

  rmm_clock_gate pending_gate (
    .clk         (axil_clk),
    .enable      (apply_write || axil_reset),
    .test_enable (scan_en),
    .gated_clk   (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    if (axil_reset) begin
      pending_vx        <= 16'd0;
      pending_vy        <= 16'd0;
      pending_threshold <= 16'hFFFF;
      pending_bonus     <= 8'd0;
      pending_cos       <= {LANES{16'h4000}};
      pending_sin       <= '0;
      pending_tx        <= '0;
      pending_ty        <= '0;
    end
    else begin
      pending_vx        <= staging_vx;
      pending_vy        <= staging_vy;
      pending_threshold <= staging_threshold;
      pending_bonus     <= staging_bonus;
      pending_cos       <= staging_cos;
      pending_sin       <= staging_sin;
      pending_tx        <= staging_tx;
      pending_ty        <= staging_ty;
    end
  end

  logic apply_toggle;

  always_ff @(posedge axil_clk) begin
    if (axil_reset) begin
      apply_toggle <= 1'b0;
    end
    else if (apply_write) begin
      apply_toggle <= !apply_toggle;
    end
  end

  // --------------------------------------------------------------------------
  // APPLY pending flag, clk domain
  // --------------------------------------------------------------------------
  // The pending set loads at the axil_clk edge that ends the APPLY write, and
  // a take at that edge still gets the earlier set. The flag is therefore set
  // at the next clk edge, where a take already gets the new set and wins. A
  // core reset takes nothing and leaves the flag alone.

  logic apply_toggle_seen;
  logic apply_loaded;
  logic apply_pending;

  assign apply_loaded = apply_toggle != apply_toggle_seen;

  always_ff @(posedge clk) begin
    if (axil_reset) begin
      apply_toggle_seen <= 1'b0;
      apply_pending     <= 1'b0;
    end
    else begin
      apply_toggle_seen <= apply_toggle;
      if (parameter_taken && !reset) begin
        apply_pending <= 1'b0;
      end
      else if (apply_loaded) begin
        apply_pending <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counters, clk domain
  // --------------------------------------------------------------------------
  // Events are registered once before they count, to keep port delays and
  // the wire from the central stall register off the adders.

  logic        pass_sent_q;
  logic        detection_accepted_q;
  logic        map_issued_q;
  logic        stall_q_copy;
  logic        busy_q;
  logic [31:0] passes;
  logic [31:0] detections;
  logic [31:0] inliers;
  logic [31:0] map_words;
  logic [31:0] stall_cycles;
  logic [31:0] busy_cycles;

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_sent_q          <= 1'b0;
      detection_accepted_q <= 1'b0;
      map_issued_q         <= 1'b0;
      stall_q_copy         <= 1'b0;
      busy_q               <= 1'b0;
    end
    else begin
      pass_sent_q          <= pass_sent;
      detection_accepted_q <= detection_accepted;
      map_issued_q         <= map_issued;
      stall_q_copy         <= stall_q;
      busy_q               <= busy;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      passes       <= 32'd0;
      detections   <= 32'd0;
      inliers      <= 32'd0;
      map_words    <= 32'd0;
      stall_cycles <= 32'd0;
      busy_cycles  <= 32'd0;
    end
    else begin
      if (pass_sent_q) begin
        passes <= passes + 32'd1;
      end
      if (detection_accepted_q) begin
        detections <= detections + 32'd1;
      end
      if (inlier_event) begin
        inliers <= inliers + 32'd1;
      end
      if (map_issued_q) begin
        map_words <= map_words + 32'd1;
      end
      if (stall_q_copy) begin
        stall_cycles <= stall_cycles + 32'd1;
      end
      if (busy_q) begin
        busy_cycles <= busy_cycles + 32'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------
  // Core registers are read straight across the synchronous 2:1 crossing and
  // read as zero while the core reset is held.

  logic [9:0]  read_word;
  logic [3:0]  read_lane;
  logic [31:0] status;
  logic [31:0] read_value;

  assign read_word = s_axil_araddr[11:2];
  assign read_lane = read_word[5:2];
  assign status    = {27'd0, results_held, stall_q, tile_active, pass_active};

  always_comb begin
    read_value = 32'd0;
    case (read_word)
      ID_ADDRESS           : read_value = ID_VALUE;
      STATUS_ADDRESS       : read_value = reset ? 32'd0 : status;
      APPLY_ADDRESS        : read_value = {31'd0, apply_pending};
      VX_ADDRESS           : read_value = {16'd0, staging_vx};
      VY_ADDRESS           : read_value = {16'd0, staging_vy};
      THRESHOLD_ADDRESS    : read_value = {16'd0, staging_threshold};
      BONUS_ADDRESS        : read_value = {24'd0, staging_bonus};
      PASSES_ADDRESS       : read_value = reset ? 32'd0 : passes;
      DETECTIONS_ADDRESS   : read_value = reset ? 32'd0 : detections;
      INLIERS_ADDRESS      : read_value = reset ? 32'd0 : inliers;
      MAP_WORDS_ADDRESS    : read_value = reset ? 32'd0 : map_words;
      STALL_CYCLES_ADDRESS : read_value = reset ? 32'd0 : stall_cycles;
      BUSY_CYCLES_ADDRESS  : read_value = reset ? 32'd0 : busy_cycles;
      default              : read_value = 32'd0;
    endcase
    for (int lane = 0; lane < LANES; lane++) begin
      if (read_word[9:6] == LANE_PAGE && read_lane == lane[3:0]) begin
        case (read_word[1:0])
          2'd0    : read_value = {16'd0, staging_cos[lane]};
          2'd1    : read_value = {16'd0, staging_sin[lane]};
          2'd2    : read_value = {16'd0, staging_tx[lane]};
          default : read_value = {16'd0, staging_ty[lane]};
        endcase
      end
    end
  end

  always_ff @(posedge axil_clk) begin
    s_axil_arready <= axil_idle && s_axil_arvalid && !s_axil_arready && !s_axil_rvalid;
    s_axil_rvalid  <= axil_idle && (read_fire || (s_axil_rvalid && !s_axil_rready));
  end

  always_ff @(posedge axil_clk) begin
    if (read_fire) begin
      s_axil_rdata <= read_value;
    end
  end

endmodule
