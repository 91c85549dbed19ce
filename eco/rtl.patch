rmm_regs.sv : an AXI4-Lite write at the first edge of its reset writes nothing

diff --git a/rtl/rmm_regs.sv b/rtl/rmm_regs.sv
index 1c39018..20d1378 100644
--- a/rtl/rmm_regs.sv
+++ b/rtl/rmm_regs.sv
@@ -84,14 +84,16 @@ module rmm_regs #(
   // Write channel
   // --------------------------------------------------------------------------
   // AW and W are taken together, one write at a time, and B follows. Every
-  // ready and valid drops at the first edge that samples the reset pin.
+  // ready and valid drops at the first edge that samples the reset pin. A
+  // handshake at that edge, made with the ready of the cycle before, writes
+  // nothing, so the write is qualified with the reset pin itself.
 
   logic axil_idle;
   logic write_fire;
   logic read_fire;
 
   assign axil_idle  = !axil_reset && !axil_reset_request;
-  assign write_fire = s_axil_awready && s_axil_awvalid && s_axil_wvalid;
+  assign write_fire = s_axil_awready && s_axil_awvalid && s_axil_wvalid && !axil_reset_request;
   assign read_fire  = s_axil_arready && s_axil_arvalid;
 
   always_ff @(posedge axil_clk) begin
