// ----------------------------------------------------------------------------
// rmm.sv : radar map-matching engine top level
// ----------------------------------------------------------------------------

module rmm #(
  parameter int LANES = 5
) (
  input  logic         clk,
  input  logic         axil_clk,
  input  logic         rst_n,
  input  logic         axil_rst_n,

  // Detection stream
  input  logic [127:0] s_det_tdata,
  input  logic         s_det_tvalid,
  input  logic         s_det_tlast,
  output logic         s_det_tready,

  // Map stream
  input  logic [127:0] s_map_tdata,
  input  logic [9:0]   s_map_tuser,
  input  logic         s_map_tvalid,
  input  logic         s_map_tlast,
  output logic         s_map_tready,

  // Result stream
  output logic [63:0]  m_res_tdata,
  output logic         m_res_tvalid,
  output logic         m_res_tlast,
  input  logic         m_res_tready,

  // AXI4-Lite slave
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  // Scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic rst_q;
  logic axil_rst_q;

  always_ff @(posedge clk) begin
    rst_q <= !rst_n;
  end

  always_ff @(posedge axil_clk) begin
    axil_rst_q <= !axil_rst_n;
  end

  // Chains are stitched after placement
  assign scan_out = 16'd0;

  // --------------------------------------------------------------------------
  // Interconnect
  // --------------------------------------------------------------------------

  logic                   stall_q;
  logic                   empty_flag;
  logic                   full_flag;

  logic [15:0]            pending_vx;
  logic [15:0]            pending_vy;
  logic [15:0]            pending_threshold;
  logic [7:0]             pending_bonus;
  logic [LANES-1:0][15:0] pending_cos;
  logic [LANES-1:0][15:0] pending_sin;
  logic [LANES-1:0][15:0] pending_tx;
  logic [LANES-1:0][15:0] pending_ty;
  logic                   parameter_load;

  logic                   det_valid;
  logic                   det_first;
  logic                   det_last;
  logic [15:0]            det_x;
  logic [15:0]            det_y;
  logic [15:0]            det_doppler;
  logic [15:0]            det_cos;
  logic [15:0]            det_sin;
  logic [3:0]             det_rcs;
  logic [LANES-1:0][15:0] pose_cos;
  logic [LANES-1:0][15:0] pose_sin;
  logic [LANES-1:0][15:0] pose_tx;
  logic [LANES-1:0][15:0] pose_ty;
  logic [7:0]             bonus;
  logic                   gate_inlier;

  logic                   map_valid;
  logic [9:0]             map_patch;
  logic [127:0]           map_data;

  logic                   readout_entry;
  logic [2:0]             readout_pair;
  logic [LANES-1:0][39:0] readout_data;
  logic [LANES-1:0]       pass_done;
  logic [LANES-1:0]       lane_busy;
  logic                   entry_release;

  logic                   pass_active;
  logic                   tile_active;
  logic                   front_busy;
  logic [1:0]             results_held;
  logic                   pass_sent;
  logic                   detection_accepted;
  logic                   inlier_event;
  logic                   map_issued;

  // --------------------------------------------------------------------------
  // Front end
  // --------------------------------------------------------------------------

  rmm_ingress #(
    .LANES (LANES)
  ) ingress (
    .clk                (clk),
    .reset              (rst_q),
    .reset_request      (!rst_n),
    .scan_en            (scan_en),
    .stall_q            (stall_q),
    .s_det_tdata        (s_det_tdata[83:0]),
    .s_det_tvalid       (s_det_tvalid),
    .s_det_tlast        (s_det_tlast),
    .s_det_tready       (s_det_tready),
    .s_map_tdata        (s_map_tdata),
    .s_map_tuser        (s_map_tuser),
    .s_map_tvalid       (s_map_tvalid),
    .s_map_tlast        (s_map_tlast),
    .s_map_tready       (s_map_tready),
    .pending_bonus      (pending_bonus),
    .pending_cos        (pending_cos),
    .pending_sin        (pending_sin),
    .pending_tx         (pending_tx),
    .pending_ty         (pending_ty),
    .parameter_load     (parameter_load),
    .entry_release      (entry_release),
    .det_valid          (det_valid),
    .det_first          (det_first),
    .det_last           (det_last),
    .det_x              (det_x),
    .det_y              (det_y),
    .det_doppler        (det_doppler),
    .det_cos            (det_cos),
    .det_sin            (det_sin),
    .det_rcs            (det_rcs),
    .pose_cos           (pose_cos),
    .pose_sin           (pose_sin),
    .pose_tx            (pose_tx),
    .pose_ty            (pose_ty),
    .bonus              (bonus),
    .map_valid          (map_valid),
    .map_patch          (map_patch),
    .map_data           (map_data),
    .empty_flag         (empty_flag),
    .full_flag          (full_flag),
    .pass_active        (pass_active),
    .tile_active        (tile_active),
    .front_busy         (front_busy),
    .detection_accepted (detection_accepted),
    .map_issued         (map_issued)
  );

  rmm_gate gate (
    .clk               (clk),
    .reset             (rst_q),
    .scan_en           (scan_en),
    .stall_q           (stall_q),
    .det_valid         (det_valid),
    .det_first         (det_first),
    .det_doppler       (det_doppler),
    .det_cos           (det_cos),
    .det_sin           (det_sin),
    .parameter_load    (parameter_load),
    .pending_vx        (pending_vx),
    .pending_vy        (pending_vy),
    .pending_threshold (pending_threshold),
    .gate_inlier       (gate_inlier),
    .inlier_event      (inlier_event)
  );

  rmm_stall stall (
    .clk        (clk),
    .reset      (rst_q),
    .empty_flag (empty_flag),
    .full_flag  (full_flag),
    .stall_q    (stall_q)
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  for (genvar index = 0; index < LANES; index++) begin : lanes
    rmm_lane #(
      .LANE (index)
    ) lane (
      .clk           (clk),
      .reset         (rst_q),
      .scan_en       (scan_en),
      .stall_q       (stall_q),
      .det_valid     (det_valid),
      .det_first     (det_first),
      .det_last      (det_last),
      .det_x         (det_x),
      .det_y         (det_y),
      .det_rcs       (det_rcs),
      .pose_cos      (pose_cos[index]),
      .pose_sin      (pose_sin[index]),
      .pose_tx       (pose_tx[index]),
      .pose_ty       (pose_ty[index]),
      .bonus         (bonus),
      .gate_inlier   (gate_inlier),
      .map_valid     (map_valid),
      .map_patch     (map_patch),
      .map_data      (map_data),
      .readout_entry (readout_entry),
      .readout_pair  (readout_pair),
      .readout_data  (readout_data[index]),
      .pass_done     (pass_done[index]),
      .busy          (lane_busy[index])
    );
  end

  // --------------------------------------------------------------------------
  // Back end
  // --------------------------------------------------------------------------

  // The east lane is nearest to the reduction unit, so its pass-done pulse is
  // taken. Every lane raises it in the same cycle.
  rmm_reduce #(
    .LANES (LANES)
  ) reduce (
    .clk           (clk),
    .reset         (rst_q),
    .reset_request (!rst_n),
    .scan_en       (scan_en),
    .readout_data  (readout_data),
    .pass_done     (pass_done[LANES-1]),
    .readout_entry (readout_entry),
    .readout_pair  (readout_pair),
    .m_res_tdata   (m_res_tdata),
    .m_res_tvalid  (m_res_tvalid),
    .m_res_tlast   (m_res_tlast),
    .m_res_tready  (m_res_tready),
    .entry_release (entry_release),
    .results_held  (results_held),
    .pass_sent     (pass_sent)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  rmm_regs #(
    .LANES (LANES)
  ) registers (
    .axil_clk           (axil_clk),
    .axil_reset         (axil_rst_q),
    .axil_reset_request (!axil_rst_n),
    .scan_en            (scan_en),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .pending_vx         (pending_vx),
    .pending_vy         (pending_vy),
    .pending_threshold  (pending_threshold),
    .pending_bonus      (pending_bonus),
    .pending_cos        (pending_cos),
    .pending_sin        (pending_sin),
    .pending_tx         (pending_tx),
    .pending_ty         (pending_ty),
    .clk                (clk),
    .reset              (rst_q),
    .parameter_taken    (parameter_load),
    .pass_active        (pass_active),
    .tile_active        (tile_active),
    .stall_q            (stall_q),
    .results_held       (results_held),
    .pass_sent          (pass_sent),
    .detection_accepted (detection_accepted),
    .inlier_event       (inlier_event),
    .map_issued         (map_issued),
    .busy               (lane_busy[0] || front_busy)
  );

endmodule
