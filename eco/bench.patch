rmm_tb.sv, rmm_model_pkg.sv : APPLY writes at the first edge of an AXI4-Lite reset

diff --git a/tb/rmm_model_pkg.sv b/tb/rmm_model_pkg.sv
--- a/tb/rmm_model_pkg.sv
+++ b/tb/rmm_model_pkg.sv
@@ -109,6 +109,55 @@
   endfunction
 
   // --------------------------------------------------------------------------
+  // Pending set by clk edge
+  // --------------------------------------------------------------------------
+
+  localparam int PENDING_HISTORY = 8;
+
+  param_set_t pending_sets [$];
+  longint     pending_edges [$];
+
+  function automatic void pending_clear();
+    pending_sets.delete();
+    pending_edges.delete();
+    pending_sets.push_back(param_reset_value());
+    pending_edges.push_back(0);
+  endfunction
+
+  // The set loads at the given clk edge, which is also an axil_clk edge
+  function automatic void pending_load(param_set_t set, longint load_edge);
+    pending_sets.push_back(set);
+    pending_edges.push_back(load_edge);
+    if (pending_sets.size() > PENDING_HISTORY) begin
+      void'(pending_sets.pop_front());
+      void'(pending_edges.pop_front());
+    end
+  endfunction
+
+  // An APPLY write taken at the first edge that samples axil_rst_n low loads
+  // nothing. The registered reset loads the reset values one axil_clk cycle
+  // later, so the set from before that edge holds for two clk edges.
+  function automatic void pending_axil_reset(longint first_edge);
+    if (pending_edges[$] == first_edge) begin
+      void'(pending_sets.pop_back());
+      void'(pending_edges.pop_back());
+    end
+    pending_load(param_reset_value(), first_edge + 2);
+  endfunction
+
+  // A pass start takes the set from before its edge
+  function automatic param_set_t pending_taken(longint start_edge);
+    param_set_t set;
+    set = pending_sets[0];
+    foreach (pending_edges[i]) begin
+      if (pending_edges[i] < start_edge) begin
+        set = pending_sets[i];
+      end
+    end
+    return set;
+  endfunction
+
+  // --------------------------------------------------------------------------
   // Detection word
   // --------------------------------------------------------------------------
 
diff --git a/tb/rmm_tb.sv b/tb/rmm_tb.sv
--- a/tb/rmm_tb.sv
+++ b/tb/rmm_tb.sv
@@ -237,6 +237,7 @@
   logic           core_seen1;
   logic           core_seen2;
   logic           axil_seen1;
+  longint         axil_reset_edge;
   bit             checks_armed = 1'b0;
 
   // ==========================================================================
@@ -297,6 +298,10 @@
   end
 
   always @(posedge axil_clk) begin
+    if (axil_rst_n === 1'b0 && axil_seen1 === 1'b1) begin
+      axil_reset_edge <= cycle + 1;
+      pending_axil_reset(cycle + 1);
+    end
     axil_seen1 <= axil_rst_n;
   end
 
@@ -612,6 +617,7 @@
       apply_pending = 1'b1;
       apply_edge    = cycle + 1;
       apply_writes++;
+      pending_load(staging, cycle + 1);
     end
   endfunction
 
@@ -2618,6 +2624,7 @@
         fail($sformatf("bench: APPLY cleared by the axil reset %0d times, taken after it %0d times", cleared, kept));
       end
       check_counters("axil reset");
+      test_apply_reset();
     endtask
 
     // Schedules of both resets in clk cycles from a common start: core start, core length,
@@ -2676,6 +2683,146 @@
       end
     endtask
 
+    // ==========================================================================
+    // Test: APPLY at the first edge of an AXI4-Lite reset
+    // ==========================================================================
+
+    static function automatic string edge_name(int offset);
+      if (offset == 0) begin
+        return "e";
+      end
+      return $sformatf("e %s %0d", (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset);
+    endfunction
+
+    static function automatic string set_name(param_set_t set, param_set_t earlier, param_set_t next);
+      if (set == earlier) begin
+        return "the earlier set";
+      end
+      if (set == next) begin
+        return "the applied set";
+      end
+      if (set == param_reset_value()) begin
+        return "the reset values";
+      end
+      return "an unknown set";
+    endfunction
+
+    // An APPLY write accepted at e + apply_offset and a pass start at e + start_offset, where
+    // e is the first edge that samples axil_rst_n low. The pass's first detection is taken
+    // at the start minus 2, and the earlier set was applied but not yet taken.
+    static task automatic apply_at_axil_reset(int apply_offset, int start_offset);
+      param_set_t earlier;
+      param_set_t next;
+      param_set_t taken;
+      param_set_t intended;
+      detection_t detections[$];
+      string      where;
+      int         id;
+      longint     apply_target;
+      longint     reset_target;
+      longint     start_target;
+      longint     release_target;
+
+      where = $sformatf("APPLY at %s, pass start at %s", edge_name(apply_offset), edge_name(start_offset));
+      earlier = realistic_params();
+      set_params(earlier);
+      next = mutate_params(earlier);
+      write_staging(next);
+      build_random(earlier, 30);
+      if (build_scores(earlier) == build_scores(next) || build_scores(earlier) == build_scores(param_reset_value()) ||
+          build_scores(next) == build_scores(param_reset_value())) begin
+        fail({"bench: two of the earlier, applied and reset sets score the same, ", where});
+      end
+      detections = build_q;
+      build_q.delete();
+
+      // A write posted in an axil_clk low phase with the master idle is accepted
+      // 1 + 2 * axil_accept_latency edges later.
+      while (axil_clk != 1'b0 || axil_busy || axil_q.size() > 0) begin
+        step();
+      end
+      apply_target   = cycle + 1 + 2 * longint'(axil_accept_latency);
+      reset_target   = apply_target - longint'(apply_offset);
+      start_target   = reset_target + longint'(start_offset);
+      release_target = reset_target + 3;
+      if (start_target - 4 < cycle) begin
+        fail({"bench: pass start planned too early, ", where});
+      end
+      id = axil_post(1'b1, ADDRESS_APPLY, 32'h1, 4'hF);
+      while (cycle < start_target || cycle <= release_target) begin
+        if (cycle == start_target - 4) begin
+          build_q = detections;
+          send_build();
+        end
+        if (cycle == reset_target - 1) begin
+          axil_rst_n = 1'b0;
+        end
+        if (cycle == release_target) begin
+          axil_rst_n = 1'b1;
+        end
+        step();
+      end
+
+      // every load before the start edge is known now
+      taken    = pending_taken(start_target);
+      intended = (apply_offset == 0) ? earlier : next;
+      if (taken != intended) begin
+        fail($sformatf("bench: the model gives %s, %s", set_name(taken, earlier, next), where));
+      end
+      build_q = detections;
+      push_expected(expect_build(taken));
+      build_q.delete();
+
+      // the case took place as planned
+      axil_wait(id);
+      if (axil_edge_by_id[id] != apply_target) begin
+        fail($sformatf("bench: APPLY accepted at edge %0d, planned %0d, %s", axil_edge_by_id[id], apply_target,
+                       where));
+      end
+      if (axil_reset_edge != reset_target) begin
+        fail($sformatf("bench: axil_rst_n first sampled low at edge %0d, planned %0d, %s", axil_reset_edge,
+                       reset_target, where));
+      end
+      if (pass_entry_edge != start_target - 2) begin
+        fail($sformatf("bench: first detection taken at edge %0d, planned %0d, %s", pass_entry_edge,
+                       start_target - 2, where));
+      end
+      if (axil_aborted_by_id[id] != (apply_offset == 0)) begin
+        fail($sformatf("%s: APPLY write %s", where, axil_aborted_by_id[id] ? "got no response" : "got a response"));
+      end
+      note($sformatf("%s: APPLY at edge %0d, axil_rst_n low from %0d, detection at %0d, pass start %0d, expected %s",
+                     where, axil_edge_by_id[id], axil_reset_edge, pass_entry_edge, pass_entry_edge + 2,
+                     set_name(taken, earlier, next)));
+
+      // registers after the reset, and the next pass takes the reset values
+      step(4);
+      expect_apply_read({where, ": APPLY after the reset"});
+      expect_read(ADDRESS_THRESHOLD, staging_value(staging, ADDRESS_THRESHOLD), {where, ": THRESHOLD after the reset"});
+      wait_idle();
+      if (pending_taken(cycle + 3) != pending) begin
+        fail({"bench: pending history and register model differ, ", where});
+      end
+      build_random(pending, 20);
+      send_pass(pending);
+      wait_idle();
+      check_counters(where);
+    endtask
+
+    static task automatic test_apply_reset();
+      int cases [6][2];
+      load_map(55);
+      det_idle_pct   = 0;
+      map_idle_pct   = 0;
+      res_ready_pct  = 100;
+      axil_ready_pct = 100;
+
+      // APPLY and pass start offsets from e, with the write at e and one axil_clk edge before it
+      cases = '{'{0, 1}, '{0, 2}, '{-2, -1}, '{-2, 0}, '{-2, 1}, '{-2, 2}};
+      foreach (cases[k]) begin
+        apply_at_axil_reset(cases[k][0], cases[k][1]);
+      end
+    endtask
+
   endclass
 
   // ==========================================================================
@@ -2748,8 +2895,10 @@
     core_seen1        = 1'b0;
     core_seen2        = 1'b0;
     axil_seen1        = 1'b0;
+    axil_reset_edge   = 0;
     checks_armed      = 1'b0;
     map_clear();
+    pending_clear();
 
     rst_n          = 1'b0;
     axil_rst_n     = 1'b0;
