# ============================================================================
# eco3_leg_clear.patch
# Revision 1.3 RTL: mux clears leg state late in sample reset
# ============================================================================
--- a/rtl/clock_mux.sv
+++ b/rtl/clock_mux.sv
@@ -17,6 +17,12 @@
 
   logic leg_rst_n;
   logic test_rst_n;
+  logic reset_first_n;
+  logic reset_seen_n;
+  logic [2:0] reset_delayed_n;
+  logic reset_fresh;
+  logic leg_clear;
+  logic state_rst_n;
   logic run_first;
   logic run;
   logic rate_first;
@@ -48,13 +54,76 @@
     .X   (leg_rst_n)
   );
 
-  // Test mode clears the leg state at once. The functional reset reaches it
-  // through the leg synchronizer, two falling edges of the leg clock later.
   sky130_fd_sc_hd__inv_1 u_test_reset (
     .A (scan_mode),
     .Y (test_rst_n)
   );
 
+  // The reset seen on clk_hr, then three falling edges later. By the fifth
+  // edge (44 ns at least) a running leg has turned off at the second falling
+  // edge of its own clock (32 ns at most), so that a clear from here finds
+  // it off.
+  sky130_fd_sc_hd__dfrtn_1 u_reset_first (
+    .CLK_N   (clk_hr),
+    .D       (leg_rst_n),
+    .RESET_B (test_rst_n),
+    .Q       (reset_first_n)
+  );
+
+  sky130_fd_sc_hd__dfrtn_1 u_reset_second (
+    .CLK_N   (clk_hr),
+    .D       (reset_first_n),
+    .RESET_B (test_rst_n),
+    .Q       (reset_seen_n)
+  );
+
+  sky130_fd_sc_hd__dfrtn_1 u_reset_delay_0 (
+    .CLK_N   (clk_hr),
+    .D       (reset_seen_n),
+    .RESET_B (test_rst_n),
+    .Q       (reset_delayed_n[0])
+  );
+
+  sky130_fd_sc_hd__dfrtn_1 u_reset_delay_1 (
+    .CLK_N   (clk_hr),
+    .D       (reset_delayed_n[0]),
+    .RESET_B (test_rst_n),
+    .Q       (reset_delayed_n[1])
+  );
+
+  sky130_fd_sc_hd__dfrtn_1 u_reset_delay_2 (
+    .CLK_N   (clk_hr),
+    .D       (reset_delayed_n[1]),
+    .RESET_B (test_rst_n),
+    .Q       (reset_delayed_n[2])
+  );
+
+  // Reset asserted, but not yet for five falling edges of clk_hr
+  sky130_fd_sc_hd__and2b_1 u_reset_fresh (
+    .A_N (rst_n),
+    .B   (reset_delayed_n[2]),
+    .X   (reset_fresh)
+  );
+
+  // The leg state is cleared from the fifth falling edge of clk_hr in the
+  // reset, or at once at the release if that edge has not come, until the
+  // run synchronizer has seen the release. A leg whose clock does not run is
+  // cleared too, and a running leg is already off by then. reset_fresh
+  // rises straight from the port when the reset asserts, ahead of the fall
+  // of run, which comes through the leg reset and the run register.
+  sky130_fd_sc_hd__nor2_1 u_leg_clear (
+    .A (run),
+    .B (reset_fresh),
+    .Y (leg_clear)
+  );
+
+  // Test mode clears the leg state at once
+  sky130_fd_sc_hd__nor2_1 u_state_reset (
+    .A (scan_mode),
+    .B (leg_clear),
+    .Y (state_rst_n)
+  );
+
   // Release seen on clk_hr, so that the request settles before a leg starts
   sky130_fd_sc_hd__dfrtn_1 u_run_first (
     .CLK_N   (clk_hr),
@@ -182,7 +251,7 @@
   clock_mux_leg u_hr_leg (
     .clk          (clk_hr),
     .rst_n        (leg_rst_n),
-    .test_rst_n   (test_rst_n),
+    .state_rst_n  (state_rst_n),
     .enable       (hr_enable),
     .leg_on       (hr_on),
     .start_toggle (leg_start_toggle[0]),
@@ -192,7 +261,7 @@
   clock_mux_leg u_lr_leg (
     .clk          (clk_lr),
     .rst_n        (leg_rst_n),
-    .test_rst_n   (test_rst_n),
+    .state_rst_n  (state_rst_n),
     .enable       (lr_enable),
     .leg_on       (lr_on),
     .start_toggle (leg_start_toggle[1]),
--- a/rtl/clock_mux_leg.sv
+++ b/rtl/clock_mux_leg.sv
@@ -6,7 +6,7 @@
 module clock_mux_leg (
   input  logic clk,
   input  logic rst_n,
-  input  logic test_rst_n,
+  input  logic state_rst_n,
   input  logic enable,
   output logic leg_on,
   output logic start_toggle,
@@ -30,13 +30,14 @@
     .Q       (sync_first)
   );
 
-  // The functional reset clears only the first stage, so that leg_on and the
-  // latch input change at a falling edge of the leg clock, never while the
-  // latch is open late in the low phase
+  // The sample reset clears only the first stage at once, so that a running
+  // leg turns off at a falling edge of its clock and leg_on never falls while
+  // the latch is open late in the low phase. The later state clear of the mux
+  // finds a running leg off and clears one whose clock does not run.
   sky130_fd_sc_hd__dfrtn_1 u_sync_second (
     .CLK_N   (clk),
     .D       (sync_first),
-    .RESET_B (test_rst_n),
+    .RESET_B (state_rst_n),
     .Q       (sync_second)
   );
 
@@ -50,7 +51,7 @@
   sky130_fd_sc_hd__dfrtn_1 u_on (
     .CLK_N   (clk),
     .D       (sync_second),
-    .RESET_B (test_rst_n),
+    .RESET_B (state_rst_n),
     .Q       (leg_on)
   );
 
@@ -77,8 +78,8 @@
   // Enable latch and output gate
   // --------------------------------------------------------------------------
 
-  // Not reset: leg_on falls only at a falling edge, and the latch passes it
-  // while the clock is low
+  // Not reset: leg_on of a running leg falls only at a falling edge, and the
+  // latch passes it while the clock is low
   sky130_fd_sc_hd__dlxtn_1 u_latch (
     .D      (leg_on),
     .GATE_N (clk),
