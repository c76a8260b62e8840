# ============================================================================
# eco3_latch_clear.patch
# Revision 1.3 RTL: leg state clear also clears the enable latch, and the
# latch model of the testbench build
# ============================================================================
--- a/rtl/clock_mux.sv
+++ b/rtl/clock_mux.sv
@@ -105,10 +105,12 @@
     .X   (reset_fresh)
   );
 
-  // The leg state is cleared from the fifth falling edge of clk_hr in the
-  // reset, or at once at the release if that edge has not come, until the
-  // run synchronizer has seen the release. A leg whose clock does not run is
-  // cleared too, and a running leg is already off by then. reset_fresh
+  // The leg state (u_sync_second, u_on and the enable latch of each leg) is
+  // cleared from the fifth falling edge of clk_hr in the reset, or at once at
+  // the release if that edge has not come, until the run synchronizer has
+  // seen the release. A leg whose clock does not run is cleared too, at
+  // either level of that clock, and a running leg is already off by then,
+  // its latch holding 0 since the low phase after u_on fell. reset_fresh
   // rises straight from the port when the reset asserts, ahead of the fall
   // of run, which comes through the leg reset and the run register.
   sky130_fd_sc_hd__nor2_1 u_leg_clear (
--- a/rtl/clock_mux_leg.sv
+++ b/rtl/clock_mux_leg.sv
@@ -78,12 +78,15 @@
   // Enable latch and output gate
   // --------------------------------------------------------------------------
 
-  // Not reset: leg_on of a running leg falls only at a falling edge, and the
-  // latch passes it while the clock is low
-  sky130_fd_sc_hd__dlxtn_1 u_latch (
-    .D      (leg_on),
-    .GATE_N (clk),
-    .Q      (gate_enable)
+  // leg_on of a running leg falls only at a falling edge, and the latch
+  // passes it while the clock is low. The state clear reaches the latch only
+  // once a running leg's latch holds 0, so that it turns off a leg whose
+  // clock rests high and cuts no phase of a running one.
+  sky130_fd_sc_hd__dlrtn_1 u_latch (
+    .D       (leg_on),
+    .GATE_N  (clk),
+    .RESET_B (state_rst_n),
+    .Q       (gate_enable)
   );
 
   sky130_fd_sc_hd__nand2_4 u_gate (
--- a/tb/kit_cells.v
+++ b/tb/kit_cells.v
@@ -36,6 +36,21 @@
 
 endmodule
 
+module sky130_fd_sc_hd__dlrtn_1 (
+  input  wire D,
+  input  wire GATE_N,
+  input  wire RESET_B,
+  output reg  Q
+);
+
+  always @(D or GATE_N or RESET_B)
+    if (!RESET_B)
+      Q <= 1'b0;
+    else if (!GATE_N)
+      Q <= D;
+
+endmodule
+
 module sky130_fd_sc_hd__sdlclkp_4 (
   input  wire CLK,
   input  wire GATE,
