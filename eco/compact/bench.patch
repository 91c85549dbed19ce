rmm_tb.sv, rmm_model_pkg.sv : RCS class 15 dropped at the gate, REV = 1 in ID

diff --git a/tb/rmm_model_pkg.sv b/tb/rmm_model_pkg.sv
--- a/tb/rmm_model_pkg.sv
+++ b/tb/rmm_model_pkg.sv
@@ -17,6 +17,16 @@
   localparam int SCORE_MAX  = (1 << 20) - 1;
 
   // --------------------------------------------------------------------------
+  // Identification and detection classes
+  // --------------------------------------------------------------------------
+
+  // Metal revision in ID bits 7:4
+  localparam logic [3:0] REVISION    = 4'd1;
+
+  // RCS class of a detection taken for a multipath ghost
+  localparam logic [3:0] GHOST_CLASS = 4'd15;
+
+  // --------------------------------------------------------------------------
   // Types
   // --------------------------------------------------------------------------
 
@@ -198,7 +208,7 @@
     return -round_q14(sum);
   endfunction
 
-  function automatic bit gate_inlier(detection_t d, param_set_t p);
+  function automatic bit velocity_inlier(detection_t d, param_set_t p);
     longint difference;
     difference = signed16(d.doppler) - predicted_doppler(d, p);
     if (difference < 0) begin
@@ -207,6 +217,12 @@
     return difference <= longint'(p.threshold);
   endfunction
 
+  // A ghost is dropped at the gate as an outlier is: counted in DETECTIONS,
+  // not in INLIERS, and scored in no lane
+  function automatic bit gate_inlier(detection_t d, param_set_t p);
+    return d.rcs != GHOST_CLASS && velocity_inlier(d, p);
+  endfunction
+
   function automatic void lane_position(detection_t d, param_set_t p, int lane,
                                         output longint xr, output longint yr);
     longint cos_p;
diff --git a/tb/rmm_tb.sv b/tb/rmm_tb.sv
--- a/tb/rmm_tb.sv
+++ b/tb/rmm_tb.sv
@@ -29,7 +29,8 @@
   localparam logic [11:0] ADDRESS_TX_LANE0     = 12'h108;
   localparam logic [11:0] ADDRESS_COS_LANE1    = 12'h110;
 
-  localparam logic [31:0] ID_VALUE             = 32'h524D_0000 + LANES;
+  localparam logic [31:0] ID_BASE              = 32'h524D_0000 + LANES;
+  localparam logic [31:0] ID_VALUE             = ID_BASE | {24'h0, REVISION, 4'h0};
   localparam logic [31:0] STATUS_IDLE          = 32'h0000_0004;
 
   // ==========================================================================
@@ -132,6 +133,7 @@
     logic [9:0]   user;
     logic         last;
     logic [31:0]  gate;
+    logic [7:0]   pause;
   } stream_item_t;
 
   typedef struct packed {
@@ -225,6 +227,12 @@
   bit             axil_aborted_by_id [int];
   longint         axil_edge_by_id [int];
   int             axil_accept_latency;
+  bit             axil_rready_hold;
+  bit             axil_address_fixed;
+  logic [11:0]    axil_idle_address;
+  bit             axil_r_held;
+  logic [31:0]    axil_r_held_data;
+  int             axil_r_hold_cycles;
 
   // register model
   param_set_t     staging;
@@ -431,7 +439,11 @@
         det_idle_left--;
       end
       else if (det_q.size() > 0 && longint'(det_q[0].gate) <= map_transfers) begin
-        if (det_idle_pct > 0 && int'($urandom_range(99)) < det_idle_pct) begin
+        if (det_q[0].pause > 0) begin
+          det_idle_left  = int'(det_q[0].pause) - 1;
+          det_q[0].pause = 8'd0;
+        end
+        else if (det_idle_pct > 0 && int'($urandom_range(99)) < det_idle_pct) begin
           det_idle_left = int'($urandom_range(det_idle_burst - 1));
         end
         else begin
@@ -668,9 +680,11 @@
     s_axil_awaddr  = axil_aw_pending ? axil_current.address : 12'($urandom);
     s_axil_wdata   = axil_w_pending ? axil_current.data : $urandom;
     s_axil_wstrb   = axil_w_pending ? axil_current.strobe : 4'($urandom);
-    s_axil_araddr  = axil_ar_pending ? axil_current.address : 12'($urandom);
+    s_axil_araddr  = axil_ar_pending ? axil_current.address :
+                     axil_address_fixed ? axil_idle_address : 12'($urandom);
     s_axil_bready  = (axil_ready_pct >= 100) || (int'($urandom_range(99)) < axil_ready_pct);
-    s_axil_rready  = (axil_ready_pct >= 100) || (int'($urandom_range(99)) < axil_ready_pct);
+    s_axil_rready  = !axil_rready_hold &&
+                     ((axil_ready_pct >= 100) || (int'($urandom_range(99)) < axil_ready_pct));
 
     aw_transfer = axil_aw_pending && s_axil_awready === 1'b1;
     w_transfer  = axil_w_pending && s_axil_wready === 1'b1;
@@ -678,6 +692,25 @@
     b_transfer  = checks_armed && s_axil_bready && s_axil_bvalid === 1'b1;
     r_transfer  = checks_armed && s_axil_rready && s_axil_rvalid === 1'b1;
 
+    // A read response held by RREADY low stays exactly the first one presented
+    if (axil_r_held && !in_reset) begin
+      axil_r_hold_cycles++;
+      if (s_axil_rvalid !== 1'b1 || s_axil_rdata !== axil_r_held_data) begin
+        fail($sformatf("AXI4-Lite read response changed before its transfer: was %08h, now valid %b data %08h, read address %03h",
+                       axil_r_held_data, s_axil_rvalid, s_axil_rdata, s_axil_araddr));
+        axil_r_held = 1'b0;
+      end
+    end
+    if (checks_armed && !in_reset && s_axil_rvalid === 1'b1 && !s_axil_rready) begin
+      if (!axil_r_held) begin
+        axil_r_held      = 1'b1;
+        axil_r_held_data = s_axil_rdata;
+      end
+    end
+    else begin
+      axil_r_held = 1'b0;
+    end
+
     // latency limit of 3 axil cycles for acceptance and for the response
     if (axil_busy) begin
       axil_wait_cycles++;
@@ -1054,6 +1087,7 @@
         item.user = 10'h0;
         item.last = (i == build_q.size() - 1);
         item.gate = 32'(gate);
+        item.pause = 8'd0;
         det_q.push_back(item);
       end
       build_q.delete();
@@ -1074,6 +1108,7 @@
         item.user = 10'(patches[i]);
         item.last = close && (i == patches.size() - 1);
         item.gate = 32'(gate);
+        item.pause = 8'd0;
         map_q.push_back(item);
       end
     endfunction
@@ -1797,6 +1832,7 @@
         item.user = 10'h0;
         item.last = (i == build_q.size() - 1);
         item.gate = 32'(gate);
+        item.pause = 8'd0;
         det_q.push_back(item);
       end
       if (to >= build_q.size()) begin
@@ -2823,6 +2859,398 @@
       end
     endtask
 
+    // ==========================================================================
+    // Tests: multipath ghosts (RCS class 15)
+    // ==========================================================================
+
+    static int ghosts_built;
+    static int ghosts_scoring;
+    static bit previous_ghost;
+
+    // Scores if let through
+    static function automatic bit would_score(detection_t d, param_set_t set);
+      int cx;
+      int cy;
+      if (!velocity_inlier(d, set)) begin
+        return 1'b0;
+      end
+      for (int lane = 0; lane < LANES; lane++) begin
+        lane_cell(d, set, lane, cx, cy);
+        for (int dy = -2; dy <= 1; dy++) begin
+          for (int dx = -2; dx <= 1; dx++) begin
+            if (scorer_increment(d, set, cx + dx, cy + dy) > 0) begin
+              return 1'b1;
+            end
+          end
+        end
+      end
+      return 1'b0;
+    endfunction
+
+    // One detection a character: G a ghost and g one beyond the threshold, N a class
+    // one bit from 15, R any other class. All but g lie inside the threshold.
+    static function automatic void build_pattern(param_set_t set, string pattern);
+      logic [3:0] neighbours [4];
+      int         last;
+      neighbours = '{4'd7, 4'd11, 4'd13, 4'd14};
+      for (int i = 0; i < pattern.len(); i++) begin
+        build_detection(set, 2600, (pattern[i] == "g") ? 100 : 0);
+        last = build_q.size() - 1;
+        if (pattern[i] == "G" || pattern[i] == "g") begin
+          build_q[last].rcs = GHOST_CLASS;
+          ghosts_built++;
+          if (would_score(build_q[last], set)) begin
+            ghosts_scoring++;
+          end
+        end
+        else if (pattern[i] == "N") begin
+          build_q[last].rcs = neighbours[$urandom_range(3)];
+        end
+        else begin
+          build_q[last].rcs = 4'($urandom_range(14));
+        end
+      end
+      if (pattern.len() > 0) begin
+        previous_ghost = (pattern[pattern.len() - 1] == "G" || pattern[pattern.len() - 1] == "g");
+      end
+    endfunction
+
+    // About one ghost in four, each between detections of other classes
+    static function automatic string random_pattern(int length);
+      string pattern;
+      bit    ghost;
+      pattern = "";
+      ghost   = previous_ghost;
+      for (int i = 0; i < length; i++) begin
+        if (!ghost && $urandom_range(2) == 0) begin
+          if ($urandom_range(7) == 0) begin
+            pattern = {pattern, "g"};
+          end
+          else begin
+            pattern = {pattern, "G"};
+          end
+          ghost = 1'b1;
+        end
+        else begin
+          if ($urandom_range(1) == 0) begin
+            pattern = {pattern, "N"};
+          end
+          else begin
+            pattern = {pattern, "R"};
+          end
+          ghost = 1'b0;
+        end
+      end
+      return pattern;
+    endfunction
+
+    static task automatic send_patterns(param_set_t set, string patterns[$]);
+      foreach (patterns[i]) begin
+        build_pattern(set, patterns[i]);
+        send_pass(set);
+      end
+    endtask
+
+    // Built pass with a gap before one detection
+    static function automatic void send_pass_gap(param_set_t set, int index, int gap);
+      int first;
+      first = det_q.size();
+      send_pass(set);
+      det_q[first + index].pause = 8'(gap);
+    endfunction
+
+    static function automatic void check_ghosts_built(int least, string where);
+      note($sformatf("%s: %0d ghosts, %0d of them would score", where, ghosts_built, ghosts_scoring));
+      if (ghosts_scoring < least) begin
+        fail($sformatf("bench: %0d ghosts in %s would score, at least %0d intended", ghosts_scoring, where, least));
+      end
+    endfunction
+
+    static task automatic test_ghost();
+      param_set_t set;
+      string      patterns[$];
+      string      pattern;
+      load_map(70);
+      set = realistic_params();
+      set_params(set);
+      res_ready_pct  = 100;
+      det_idle_pct   = 0;
+      ghosts_built   = 0;
+      ghosts_scoring = 0;
+      previous_ghost = 1'b0;
+
+      // first, last and only detection of a pass, passes back to back
+      patterns = '{"G", "NG", "GN", "NGN", "GNG", "RG", "G", "NNNNNNNNNNNG", "GNNNNNNNNNNN",
+                   "GNNNNNNNNNNG", "N", "G", "R"};
+      send_patterns(set, patterns);
+      wait_idle();
+      check_counters("ghosts at pass ends");
+
+      // one ghost at each place of a pass
+      for (int position = 0; position < 20; position++) begin
+        pattern = "";
+        for (int i = 0; i < 20; i++) begin
+          if (i == position) begin
+            pattern = {pattern, "G"};
+          end
+          else begin
+            pattern = {pattern, "N"};
+          end
+        end
+        build_pattern(set, pattern);
+        send_pass(set);
+      end
+      wait_idle();
+      check_counters("single ghosts");
+
+      // alternating classes, outlying ghosts
+      patterns = '{"NGNGNGNGNGNGNGNGN", "GRGRGRGRGRG", "NgNGNgNGN", "gNNNNg", "NNGNNNGNNNNGNNNNNGN"};
+      send_patterns(set, patterns);
+      wait_idle();
+      check_counters("alternating ghosts");
+
+      // random passes, second set
+      set = realistic_params();
+      set_params(set);
+      for (int k = 0; k < 24; k++) begin
+        build_pattern(set, random_pattern(($urandom_range(3) == 0) ? random_range(1, 4) : random_range(5, 60)));
+        send_pass(set);
+      end
+      wait_idle();
+      check_counters("random ghosts");
+      check_ghosts_built(60, "ghost");
+    endtask
+
+    // Stalls with ghosts in the gate: an empty detection FIFO mid-pass, a pass end
+    // waiting for a result credit, and random gaps under result back-pressure
+    static task automatic test_ghost_stall();
+      param_set_t  set;
+      string       pattern;
+      int          gaps [4];
+      int          total;
+      int          detections;
+      logic [31:0] stall_before;
+      logic [31:0] stall_after;
+      logic [31:0] detections_before;
+      logic [31:0] detections_after;
+      longint      window_start;
+      longint      window;
+      load_map(55);
+      set = realistic_params();
+      set_params(set);
+      ghosts_built   = 0;
+      ghosts_scoring = 0;
+      previous_ghost = 1'b0;
+      res_ready_pct  = 100;
+      det_idle_pct   = 0;
+      axil_read(ADDRESS_STALL_CYCLES, stall_before);
+      window_start = cycle;
+      axil_read(ADDRESS_DETECTIONS, detections_before);
+      detections = 0;
+
+      // A gap mid-pass, once the drain of the pass end before it is over, empties
+      // the FIFO and stalls the pipeline with the ghost 1 to 5 places ahead of it.
+      gaps = '{2, 3, 5, 8};
+      for (int place = 1; place <= 5; place++) begin
+        foreach (gaps[g]) begin
+          build_pattern(set, "NNNNNNNNNNNNNNGNNNNNNNNN");
+          detections += 24;
+          send_pass_gap(set, 14 + place, gaps[g]);
+        end
+      end
+      wait_idle();
+      check_counters("ghosts before a gap");
+
+      // Passes shorter than a result readout end on a full stall, which holds the
+      // pass's last detections in the pipeline. The ghost is 0 to 5 places from the end.
+      for (int round = 0; round < 2; round++) begin
+        res_ready_pct  = (round == 0) ? 100 : 50;
+        res_idle_burst = 6;
+        for (int place = 0; place <= 5; place++) begin
+          pattern = "";
+          for (int i = 0; i < 16; i++) begin
+            if (i == 15 - place) begin
+              pattern = {pattern, "G"};
+            end
+            else begin
+              pattern = {pattern, "N"};
+            end
+          end
+          build_pattern(set, pattern);
+          detections += 16;
+          send_pass(set);
+        end
+        wait_idle();
+        check_counters($sformatf("ghosts at a full stall, round %0d", round));
+      end
+
+      // random gaps and back-pressure, as the forced-stall workload
+      det_idle_pct   = 38;
+      det_idle_burst = 6;
+      res_ready_pct  = 55;
+      res_idle_burst = 8;
+      total          = 0;
+      while (total < 700) begin
+        build_pattern(set, random_pattern(($urandom_range(9) == 0) ? random_range(1, 8) : random_range(20, 90)));
+        total += build_q.size();
+        send_pass(set);
+      end
+      detections += total;
+      wait_streams(20000);
+      while (expected_q.size() > 0) begin
+        step();
+      end
+      axil_read(ADDRESS_STALL_CYCLES, stall_after);
+      window = cycle - window_start;
+      axil_read(ADDRESS_DETECTIONS, detections_after);
+      $display("FIGURE stall_pct %0.2f", 100.0 * real'(stall_after - stall_before) / real'(window));
+      if (int'(detections_after - detections_before) != detections) begin
+        fail($sformatf("DETECTIONS rose by %0d, %0d were sent", detections_after - detections_before, detections));
+      end
+      if (stall_after == stall_before) begin
+        fail("bench: no stall while the ghosts were sent");
+      end
+      det_idle_pct  = 0;
+      res_ready_pct = 100;
+      quiesce_and_check("ghost stall");
+      check_ghosts_built(80, "ghost stall");
+    endtask
+
+    // ==========================================================================
+    // Tests: held read response and the metal revision
+    // ==========================================================================
+
+    // A read whose response is held by RREADY low for some axil_clk cycles, the
+    // read address moving to another register while it is held
+    static task automatic held_read(logic [11:0] address, logic [31:0] expected, logic [11:0] moved, int hold,
+                                    string what);
+      int id;
+      int held_before;
+      int waited;
+      axil_rready_hold   = 1'b1;
+      axil_address_fixed = 1'b1;
+      axil_idle_address  = address;
+      held_before        = axil_r_hold_cycles;
+      id = axil_post(1'b0, address, 32'h0, 4'h0);
+      waited = 0;
+      while (!axil_r_held) begin
+        step();
+        waited++;
+        if (waited > 40) begin
+          fail($sformatf("bench: %s: no read response to hold", what));
+          break;
+        end
+      end
+      step(2);
+      axil_idle_address = moved;
+      step(2 * hold);
+      axil_rready_hold = 1'b0;
+      axil_wait(id);
+      axil_address_fixed = 1'b0;
+      if (axil_data_by_id[id] !== expected) begin
+        fail($sformatf("%s (%03h) held for %0d axil_clk cycles: expected %08h, seen %08h", what, address,
+                       axil_r_hold_cycles - held_before, expected, axil_data_by_id[id]));
+      end
+      if (axil_r_hold_cycles - held_before < hold + 1) begin
+        fail($sformatf("bench: %s held for %0d axil_clk cycles, %0d planned", what, axil_r_hold_cycles - held_before,
+                       hold + 1));
+      end
+    endtask
+
+    static task automatic test_read_hold();
+      param_set_t  set;
+      logic [11:0] others [4];
+      logic [31:0] values [4];
+      logic [31:0] data;
+      int          other;
+
+      // staging values with bit 4 clear
+      set           = realistic_params();
+      set.vx        = set.vx & ~16'h0010;
+      set.bonus     = set.bonus & ~8'h10;
+      set.sin[2]    = set.sin[2] & ~16'h0010;
+      write_staging(set);
+      others[0] = ADDRESS_STATUS;
+      others[1] = ADDRESS_VX;
+      others[2] = ADDRESS_BONUS;
+      others[3] = lane_address(2, 1);
+      values[0] = STATUS_IDLE;
+      for (int i = 1; i < 4; i++) begin
+        values[i] = staging_value(staging, others[i]);
+      end
+      axil_ready_pct = 100;
+
+      for (int k = 0; k < 12; k++) begin
+        other = k % 4;
+        held_read(ADDRESS_ID, ID_VALUE, others[other], 2 + k % 5, "ID with the address moved off it");
+        expect_read(others[(other + 1) % 4], values[(other + 1) % 4], "read after a held ID response");
+        held_read(others[other], values[other], ADDRESS_ID, 2 + k % 5, "register with the address moved to ID");
+        expect_read(ADDRESS_ID, ID_VALUE, "ID after a held response");
+      end
+
+      // random RREADY and idle addresses between reads
+      axil_ready_pct = 35;
+      for (int k = 0; k < 40; k++) begin
+        other = int'($urandom_range(3));
+        if (k % 2 == 0) begin
+          expect_read(ADDRESS_ID, ID_VALUE, "ID under random RREADY");
+        end
+        else begin
+          expect_read(others[other], values[other], "register under random RREADY");
+        end
+      end
+      axil_ready_pct = 100;
+      note($sformatf("read responses held for %0d axil_clk cycles", axil_r_hold_cycles));
+      axil_read(ADDRESS_ID, data);
+      check_id(data, "ID after the held reads");
+    endtask
+
+    static function automatic void check_id(logic [31:0] data, string where);
+      if (data[7:4] !== REVISION) begin
+        fail($sformatf("%s: REV (ID bits 7:4) expected %0d, seen %h", where, REVISION, data[7:4]));
+      end
+      if ({data[31:8], data[3:0]} !== {ID_BASE[31:8], ID_BASE[3:0]}) begin
+        fail($sformatf("%s: ID bits 31:8 and 3:0 expected %06h and %h, seen %06h and %h", where, ID_BASE[31:8],
+                       ID_BASE[3:0], data[31:8], data[3:0]));
+      end
+    endfunction
+
+    static task automatic test_revision();
+      logic [31:0] data;
+      for (int offset = 0; offset < 4; offset++) begin
+        axil_read(ADDRESS_ID + 12'(offset), data);
+        check_id(data, $sformatf("ID at byte address %03h", offset));
+      end
+
+      // read-only against writes
+      axil_write(ADDRESS_ID, 32'hFFFF_FF0F);
+      axil_read(ADDRESS_ID, data);
+      check_id(data, "ID after a write of ones");
+      axil_write(ADDRESS_ID, 32'h0000_0000);
+      axil_read(ADDRESS_ID, data);
+      check_id(data, "ID after a write of zeros");
+
+      // during a core reset and after an AXI4-Lite reset
+      core_reset_assert(0);
+      step(4);
+      axil_read(ADDRESS_ID, data);
+      check_id(data, "ID during a core reset");
+      core_reset_release();
+      step(6);
+      axil_reset(2);
+      step(4);
+      axil_read(ADDRESS_ID, data);
+      check_id(data, "ID after an AXI4-Lite reset");
+
+      // random RREADY
+      axil_ready_pct = 40;
+      for (int k = 0; k < 16; k++) begin
+        axil_read(ADDRESS_ID, data);
+        check_id(data, "ID under random RREADY");
+      end
+      axil_ready_pct = 100;
+    endtask
+
   endclass
 
   // ==========================================================================
@@ -2887,6 +3315,12 @@
     axil_next_id      = 0;
     axil_completed    = 0;
     axil_accept_latency = 1;
+    axil_rready_hold  = 1'b0;
+    axil_address_fixed = 1'b0;
+    axil_idle_address = 12'h000;
+    axil_r_held       = 1'b0;
+    axil_r_held_data  = '0;
+    axil_r_hold_cycles = 0;
     staging           = param_reset_value();
     pending           = param_reset_value();
     apply_pending     = 1'b0;
@@ -2936,19 +3370,33 @@
     Bench::step(6);
 
     case (test_name)
-      "workload":   Bench::test_workload();
-      "stall":      Bench::test_stall();
-      "apply":      Bench::test_apply();
-      "params":     Bench::test_params();
-      "tiles":      Bench::test_tiles();
-      "edges":      Bench::test_edges();
-      "queue":      Bench::test_queue();
-      "pause":      Bench::test_pause();
-      "random":     Bench::test_random();
-      "reset_core": Bench::test_reset_core();
-      "reset_axil": Bench::test_reset_axil();
-      "reset_both": Bench::test_reset_both();
-      default:      fail($sformatf("unknown test %s", test_name));
+      "workload":    Bench::test_workload();
+      "stall":       begin
+                       Bench::test_stall();
+                       Bench::test_ghost_stall();
+                     end
+      "apply":       begin
+                       Bench::test_apply();
+                       Bench::test_read_hold();
+                       Bench::test_revision();
+                     end
+      "params":      Bench::test_params();
+      "tiles":       Bench::test_tiles();
+      "edges":       begin
+                       Bench::test_edges();
+                       Bench::test_ghost();
+                     end
+      "queue":       Bench::test_queue();
+      "pause":       Bench::test_pause();
+      "random":      Bench::test_random();
+      "reset_core":  Bench::test_reset_core();
+      "reset_axil":  Bench::test_reset_axil();
+      "reset_both":  Bench::test_reset_both();
+      "ghost":       Bench::test_ghost();
+      "ghost_stall": Bench::test_ghost_stall();
+      "read_hold":   Bench::test_read_hold();
+      "revision":    Bench::test_revision();
+      default:       fail($sformatf("unknown test %s", test_name));
     endcase
 
     if (expected_q.size() != 0) begin
