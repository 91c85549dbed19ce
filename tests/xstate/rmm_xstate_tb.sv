// ----------------------------------------------------------------------------
// rmm_xstate_tb.sv : control outputs known after both resets
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module rmm_xstate_tb;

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

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  bit     armed;
  int     unknown;
  longint cycle;
  int     det_taken;
  int     map_taken;
  int     reads_done;
  int     passes_done;

  // transfers of the traffic after reset
  always @(posedge clk) begin
    if (armed) begin
      det_taken   += int'(s_det_tvalid && s_det_tready === 1'b1);
      map_taken   += int'(s_map_tvalid && s_map_tready === 1'b1);
      passes_done += int'(m_res_tready && m_res_tvalid === 1'b1 && m_res_tlast === 1'b1);
    end
  end

  always @(posedge axil_clk) begin
    if (armed) begin
      reads_done += int'(s_axil_rready && s_axil_rvalid === 1'b1);
    end
  end

  always @(negedge clk) begin
    cycle++;
    if (armed && $isunknown({s_det_tready, s_map_tready, m_res_tvalid, m_res_tlast,
                             s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
                             s_axil_arready, s_axil_rvalid, s_axil_rresp})) begin
      unknown++;
      if (unknown <= 5) begin
        $display("XSTATE ERROR cycle %0d: det ready %b map ready %b res valid %b last %b aw %b w %b b %b bresp %b ar %b r %b rresp %b",
                 cycle, s_det_tready, s_map_tready, m_res_tvalid, m_res_tlast, s_axil_awready,
                 s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid, s_axil_rresp);
      end
    end
  end

  task automatic step(int count = 1);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  // ==========================================================================
  // Both resets at their minimum length, then a little traffic
  // ==========================================================================

  initial begin
    // The design's assertions look at registers that hold X until the core
    // reset acts, so they stay off until the first edge that samples it.
    $assertoff(0, dut);
    unknown        = 0;
    armed          = 1'b0;
    cycle          = 0;
    det_taken      = 0;
    map_taken      = 0;
    reads_done     = 0;
    passes_done    = 0;
    rst_n          = 1'b1;
    axil_rst_n     = 1'b1;
    s_det_tvalid   = 1'b0;
    s_det_tdata    = '0;
    s_det_tlast    = 1'b0;
    s_map_tvalid   = 1'b0;
    s_map_tdata    = '0;
    s_map_tuser    = '0;
    s_map_tlast    = 1'b0;
    m_res_tready   = 1'b1;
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
    step(3);
    while (axil_clk != 1'b0) begin
      step();
    end
    rst_n      = 1'b0;
    axil_rst_n = 1'b0;
    step();
    $asserton(0, dut);
    step();
    rst_n = 1'b1;
    step(2);
    axil_rst_n = 1'b1;
    step();
    armed = 1'b1;
    step(40);

    // one AXI4-Lite read, one map word and a one-detection pass
    s_axil_araddr  = 12'h004;
    s_axil_arvalid = 1'b1;
    step(8);
    s_axil_arvalid = 1'b0;
    s_map_tvalid   = 1'b1;
    s_map_tlast    = 1'b1;
    step();
    s_map_tvalid   = 1'b0;
    s_det_tvalid   = 1'b1;
    s_det_tlast    = 1'b1;
    s_det_tdata[63:48] = 16'h4000;
    step();
    s_det_tvalid   = 1'b0;
    step(120);

    // the traffic must have gone through, or the check saw nothing
    if (det_taken != 1 || map_taken != 1 || reads_done == 0 || passes_done != 1) begin
      $display("XSTATE FAIL traffic incomplete: %0d detections, %0d map words, %0d reads, %0d passes",
               det_taken, map_taken, reads_done, passes_done);
      $error("traffic after reset incomplete");
    end
    else if (unknown == 0) begin
      $display("XSTATE PASS no control output unknown in %0d cycles after both resets", cycle);
    end
    else begin
      $display("XSTATE FAIL %0d cycles with an unknown control output", unknown);
      $error("control output unknown after reset");
    end
    $finish;
  end

endmodule
