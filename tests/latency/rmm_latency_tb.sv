// ----------------------------------------------------------------------------
// rmm_latency_tb.sv : FIFO-entry to accumulator latency of every lane
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module rmm_latency_tb;

  localparam int LANES         = rmm_model_pkg::LANES;
  localparam int LIMIT         = 11;
  localparam int MARKERS       = 6;
  localparam int PASS_LENGTH   = 48;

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

  rmm dut (.*);

  // ==========================================================================
  // Clocks and cycle count
  // ==========================================================================

  longint cycle;
  int     errors;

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

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    #(0.6944 * 20000);
    $display("LATENCY FAIL watchdog");
    $finish;
  end

  task automatic step(int count = 1);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  // ==========================================================================
  // Probes: handshake edges and accumulator changes
  // ==========================================================================

  longint entry_edge [$];
  longint change_edge [LANES][$];
  bit     marker_sent [$];

  always @(negedge clk) begin
    if (s_det_tvalid && s_det_tready) begin
      entry_edge.push_back(cycle + 1);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : probes
    logic [319:0] previous;
    always @(negedge clk) begin
      if (rst_n && dut.lanes[lane].lane.scores !== previous) begin
        change_edge[lane].push_back(cycle);
      end
      previous <= dut.lanes[lane].lane.scores;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic axil_write(logic [11:0] address, logic [31:0] data);
    while (axil_clk != 1'b0) begin
      step();
    end
    s_axil_awaddr  = address;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid  = 1'b1;
    while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1)) begin
      step(2);
    end
    step(2);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    while (s_axil_bvalid !== 1'b1) begin
      step(2);
    end
    step(2);
  endtask

  // Detection at (x, y) with zero Doppler, an inlier only when marker is set
  function automatic logic [127:0] detection(int x, int y, bit marker);
    logic [127:0] word;
    word         = '0;
    word[15:0]   = 16'(x);
    word[31:16]  = 16'(y);
    word[47:32]  = marker ? 16'h0000 : 16'h0100;
    word[63:48]  = 16'h4000;
    word[83:80]  = 4'h5;
    return word;
  endfunction

  initial begin
    int   marker_at;
    int   index;
    longint latency [LANES];
    cycle          = 0;
    errors         = 0;
    rst_n          = 1'b0;
    axil_rst_n     = 1'b0;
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
    step(8);
    rst_n      = 1'b1;
    axil_rst_n = 1'b1;
    step(4);

    // full cells everywhere, identity poses at the window centre, threshold 0
    for (int patch = 0; patch < 1024; patch++) begin
      s_map_tvalid = 1'b1;
      s_map_tdata  = {16{8'h57}};
      s_map_tuser  = 10'(patch);
      s_map_tlast  = (patch == 1023);
      while (s_map_tready !== 1'b1) begin
        step();
      end
      step();
    end
    s_map_tvalid = 1'b0;
    axil_write(12'h018, 32'h0);
    for (int lane = 0; lane < LANES; lane++) begin
      axil_write(12'h108 + 12'(16 * lane), 32'd2048);
      axil_write(12'h10C + 12'(16 * lane), 32'd2048);
    end
    axil_write(12'h008, 32'h1);
    step(20);

    // back-to-back passes of outliers with one marker each, never idle
    entry_edge.delete();
    for (int pass = 0; pass < MARKERS; pass++) begin
      marker_at = 20 + 3 * pass;
      for (int i = 0; i < PASS_LENGTH; i++) begin
        s_det_tvalid = 1'b1;
        s_det_tdata  = detection(0, 0, i == marker_at);
        s_det_tlast  = (i == PASS_LENGTH - 1);
        marker_sent.push_back(i == marker_at);
        while (s_det_tready !== 1'b1) begin
          step();
        end
        step();
      end
    end
    s_det_tvalid = 1'b0;
    step(200);

    // first accumulator change after each marker's FIFO entry
    foreach (latency[lane]) begin
      latency[lane] = -1;
    end
    index = 0;
    for (int k = 0; k < entry_edge.size(); k++) begin
      if (marker_sent[k]) begin
        for (int lane = 0; lane < LANES; lane++) begin
          longint found;
          found = -1;
          foreach (change_edge[lane][c]) begin
            if (found < 0 && change_edge[lane][c] > entry_edge[k]) begin
              found = change_edge[lane][c] - entry_edge[k];
            end
          end
          $display("LATENCY marker %0d lane %0d: %0d cycles", index, lane, found);
          if (latency[lane] >= 0 && latency[lane] != found) begin
            $display("LATENCY ERROR lane %0d changes from %0d to %0d cycles", lane, latency[lane], found);
            errors++;
          end
          latency[lane] = found;
        end
        index++;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (latency[lane] != latency[0]) begin
        $display("LATENCY ERROR lane %0d takes %0d cycles, lane 0 takes %0d", lane, latency[lane], latency[0]);
        errors++;
      end
      if (latency[lane] < 1 || latency[lane] > LIMIT) begin
        $display("LATENCY ERROR lane %0d takes %0d cycles, limit %0d", lane, latency[lane], LIMIT);
        errors++;
      end
    end
    if (index != MARKERS) begin
      $display("LATENCY ERROR %0d markers seen of %0d", index, MARKERS);
      errors++;
    end
    if (errors == 0) begin
      $display("LATENCY PASS %0d cycles from FIFO entry to accumulator update in every lane", latency[0]);
    end
    else begin
      $display("LATENCY FAIL");
    end
    $finish;
  end

endmodule
