RTL of release 1.4's metal ECO: RCS class 15 dropped at the gate, REV = 1 in ID

diff --git a/rtl/rmm.sv b/rtl/rmm.sv
index e1ccb4c..3d22904 100644
--- a/rtl/rmm.sv
+++ b/rtl/rmm.sv
@@ -115,6 +115,7 @@ module rmm #(
   logic [LANES-1:0][39:0] readout_data;
   logic [LANES-1:0]       pass_done;
   logic [LANES-1:0]       lane_busy;
+  logic [LANES-1:0]       ghost_class;
   logic                   entry_release;
 
   logic                   pass_active;
@@ -190,6 +191,7 @@ module rmm #(
     .det_doppler       (det_doppler),
     .det_cos           (det_cos),
     .det_sin           (det_sin),
+    .ghost_stage3      (ghost_class[0]),
     .parameter_load    (parameter_load),
     .pending_vx        (pending_vx),
     .pending_vy        (pending_vy),
@@ -237,7 +239,8 @@ module rmm #(
       .readout_pair  (readout_pair),
       .readout_data  (readout_data[index]),
       .pass_done     (pass_done[index]),
-      .busy          (lane_busy[index])
+      .busy          (lane_busy[index]),
+      .ghost_class   (ghost_class[index])
     );
   end
 
diff --git a/rtl/rmm_gate.sv b/rtl/rmm_gate.sv
index 945d8b6..4ff3d57 100644
--- a/rtl/rmm_gate.sv
+++ b/rtl/rmm_gate.sv
@@ -15,6 +15,9 @@ module rmm_gate (
   input  logic [15:0] det_cos,
   input  logic [15:0] det_sin,
 
+  // RCS class 15 of the detection in stage 3
+  input  logic        ghost_stage3,
+
   // Pending parameter set, taken as the first detection of a pass issues
   input  logic        parameter_load,
   input  logic [15:0] pending_vx,
@@ -315,10 +318,13 @@ module rmm_gate (
   logic [19:0] upper_margin;
   logic [19:0] lower_margin;
   logic        inlier;
+  logic        scored_stage3;
 
+  // A ghost is dropped ahead of the stall hold, so a held inlier stays
+  assign scored_stage3 = valid_stage3 && !ghost_stage3;
   assign upper_margin = {4'd0, threshold_stage3} - {difference[18], difference};
   assign lower_margin = {4'd0, threshold_stage3} + {difference[18], difference};
-  assign inlier       = valid_stage3 && !upper_margin[19] && !lower_margin[19];
+  assign inlier       = scored_stage3 && !upper_margin[19] && !lower_margin[19];
 
   always_ff @(posedge clk) begin
     if (reset) begin
diff --git a/rtl/rmm_lane.sv b/rtl/rmm_lane.sv
index df44d72..2d6051d 100644
--- a/rtl/rmm_lane.sv
+++ b/rtl/rmm_lane.sv
@@ -28,7 +28,8 @@ module rmm_lane #(
   input  logic [2:0]   readout_pair,
   output logic [39:0]  readout_data,
   output logic         pass_done,
-  output logic         busy
+  output logic         busy,
+  output logic         ghost_class
 );
 
   // Negative flag of each Booth digit
@@ -430,6 +431,10 @@ module rmm_lane #(
     rotated_rcs <= carry_save_rcs;
   end
 
+  // The gate drops a multipath ghost at edge 4. This copy holds the same
+  // detection as the gate's difference, so lane 0's decode serves it.
+  assign ghost_class = carry_save_rcs == 4'd15;
+
   // x: cos * x - sin * y + tx
   assign operand_sin_negated = operand_sin_digits ^ NEGATIVE_FLAGS;
 
diff --git a/rtl/rmm_regs.sv b/rtl/rmm_regs.sv
index 20d1378..79f11a1 100644
--- a/rtl/rmm_regs.sv
+++ b/rtl/rmm_regs.sv
@@ -80,6 +80,9 @@ module rmm_regs #(
 
   localparam logic [31:0] ID_VALUE = 32'h524D_0000 + 32'(LANES);
 
+  // Metal revision in ID bits 7:4
+  localparam logic [3:0] REVISION = 4'd1;
+
   // --------------------------------------------------------------------------
   // Write channel
   // --------------------------------------------------------------------------
@@ -355,7 +358,7 @@ module rmm_regs #(
   always_comb begin
     read_value = 32'd0;
     case (read_word)
-      ID_ADDRESS           : read_value = ID_VALUE;
+      ID_ADDRESS           : read_value = ID_VALUE | {24'd0, REVISION, 4'd0};
       STATUS_ADDRESS       : read_value = reset ? 32'd0 : status;
       APPLY_ADDRESS        : read_value = {31'd0, apply_pending};
       VX_ADDRESS           : read_value = {16'd0, staging_vx};
