// ----------------------------------------------------------------------------
// scan_shift_tb.sv : shift test through every scan chain
// ----------------------------------------------------------------------------
module scan_shift_tb;

  `include "chains.svh"

  // --------------------------------------------------------------------------
  // Test length
  // --------------------------------------------------------------------------
  localparam real HALF_PERIOD = 5.0;
  localparam int  MARGIN      = 32;
  localparam int  PAUSE       = 100;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      longest = CHAIN_FLOPS[chain] > longest ? CHAIN_FLOPS[chain] : longest;
    end
    return longest;
  endfunction

  localparam int LOAD   = longest_chain() + MARGIN;
  localparam int CYCLES = 2 * LOAD;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  logic                   clk      = 1'b0;
  logic                   axil_clk = 1'b0;
  logic                   scan_en  = 1'b1;
  logic [CHAIN_COUNT-1:0] scan_in  = '0;
  logic [CHAIN_COUNT-1:0] scan_out;

  rmm dut (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .rst_n          (1'b1),
    .axil_rst_n     (1'b1),
    .s_det_tdata    ('0),
    .s_det_tvalid   (1'b0),
    .s_det_tlast    (1'b0),
    .s_det_tready   (),
    .s_map_tdata    ('0),
    .s_map_tuser    ('0),
    .s_map_tvalid   (1'b0),
    .s_map_tlast    (1'b0),
    .s_map_tready   (),
    .m_res_tdata    (),
    .m_res_tvalid   (),
    .m_res_tlast    (),
    .m_res_tready   (1'b0),
    .s_axil_awaddr  ('0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   ('0),
    .s_axil_wstrb   ('0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  ('0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Stimulus and response
  // --------------------------------------------------------------------------
  // Every chain gets its own pseudo-random sequence, so that a chain read
  // at the wrong output is told apart from its own.
  bit stream   [CHAIN_COUNT][CYCLES];
  bit observed [CHAIN_COUNT][CYCLES];

  function automatic bit [31:0] xorshift(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  task automatic make_streams();
    bit [31:0] state;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      state = 32'h9E37_79B9 * (chain + 1);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state = xorshift(state);
        stream[chain][cycle] = state[31];
      end
    end
  endtask

  // Scan inputs change while both clocks are low. The clocks stop between
  // load and unload, so that the flops must hold what was shifted in.
  task automatic shift();
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle == LOAD) begin
        #(PAUSE);
      end
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = stream[chain][cycle];
      end
      #(HALF_PERIOD);
      clk      = 1'b1;
      axil_clk = 1'b1;
      #(HALF_PERIOD);
      clk      = 1'b0;
      axil_clk = 1'b0;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // After clock edge t, scan_out of a chain of n flops shows the bit that
  // entered at edge t - n + 1, inverted when n is odd.
  function automatic bit follows(int output_chain, int input_chain, int flops, bit inverts, int first);
    for (int cycle = first; cycle < CYCLES; cycle++) begin
      if (observed[output_chain][cycle] != (stream[input_chain][cycle - flops + 1] ^ inverts)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string polarity_name(bit inverts);
    if (inverts) begin
      return "inverting";
    end
    return "true";
  endfunction

  // Searches every scan input, length and parity for the one that a failing
  // output shows, for the report only.
  function automatic string diagnose(int chain);
    bit constant = 1'b1;
    for (int flops = 1; flops <= LOAD; flops++) begin
      for (int source = 0; source < CHAIN_COUNT; source++) begin
        for (int inverts = 0; inverts < 2; inverts++) begin
          if (follows(chain, source, flops, inverts[0], LOAD)) begin
            return $sformatf("scan_out[%0d] follows scan_in[%0d] after %0d flops, %s",
                             chain, source, flops, polarity_name(inverts[0]));
          end
        end
      end
    end
    for (int cycle = LOAD; cycle < CYCLES; cycle++) begin
      constant &= observed[chain][cycle] == observed[chain][LOAD];
    end
    if (constant) begin
      return $sformatf("scan_out[%0d] stays at %0d", chain, observed[chain][LOAD]);
    end
    return $sformatf("scan_out[%0d] follows no scan input within %0d flops", chain, LOAD);
  endfunction

  function automatic bit check_chain(int chain);
    int  flops         = CHAIN_FLOPS[chain];
    bit  inverts       = CHAIN_INVERTS[chain];
    int  wrong_samples = 0;
    int  wrong_flops   = 0;
    int  position;
    bit  expected;

    for (int cycle = flops - 1; cycle < CYCLES; cycle++) begin
      expected = stream[chain][cycle - flops + 1] ^ inverts;
      if (observed[chain][cycle] != expected) begin
        wrong_samples++;

        // The n samples from the last load edge on read the loaded flops,
        // the one nearest scan_out first.
        position = flops - (cycle - LOAD + 1);
        if (position >= 1 && position <= flops) begin
          wrong_flops++;
        end
      end
    end

    if (wrong_samples == 0) begin
      $display("chain %2d  %-8s  %4d flops  %-9s  pass", chain, CHAIN_CLOCK[chain], flops, polarity_name(inverts));
      return 1'b1;
    end
    $display("chain %2d  %-8s  %4d flops  %-9s  FAIL  %0d of %0d samples wrong, %0d of %0d flops read wrong after the pause",
             chain, CHAIN_CLOCK[chain], flops, polarity_name(inverts),
             wrong_samples, CYCLES - flops + 1, wrong_flops, flops);
    $display("          %s", diagnose(chain));
    return 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    int passed = 0;
    int failed = 0;

    make_streams();
    #(4 * HALF_PERIOD);
    shift();

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (check_chain(chain)) begin
        passed++;
      end
      else begin
        failed++;
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    $display("SCAN %s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
