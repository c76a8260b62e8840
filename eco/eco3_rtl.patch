# ============================================================================
# eco3_rtl.patch
# Revision 1.3 RTL: leg start holds the port, leg reset at falling edge
# ============================================================================
--- a/rtl/clock_mux.sv
+++ b/rtl/clock_mux.sv
@@ -16,6 +16,7 @@
 );
 
   logic leg_rst_n;
+  logic test_rst_n;
   logic run_first;
   logic run;
   logic rate_first;
@@ -47,6 +48,13 @@
     .X   (leg_rst_n)
   );
 
+  // Test mode clears the leg state at once. The functional reset reaches it
+  // through the leg synchronizer, two falling edges of the leg clock later.
+  sky130_fd_sc_hd__inv_1 u_test_reset (
+    .A (scan_mode),
+    .Y (test_rst_n)
+  );
+
   // Release seen on clk_hr, so that the request settles before a leg starts
   sky130_fd_sc_hd__dfrtn_1 u_run_first (
     .CLK_N   (clk_hr),
@@ -174,6 +182,7 @@
   clock_mux_leg u_hr_leg (
     .clk          (clk_hr),
     .rst_n        (leg_rst_n),
+    .test_rst_n   (test_rst_n),
     .enable       (hr_enable),
     .leg_on       (hr_on),
     .start_toggle (leg_start_toggle[0]),
@@ -183,6 +192,7 @@
   clock_mux_leg u_lr_leg (
     .clk          (clk_lr),
     .rst_n        (leg_rst_n),
+    .test_rst_n   (test_rst_n),
     .enable       (lr_enable),
     .leg_on       (lr_on),
     .start_toggle (leg_start_toggle[1]),
--- a/rtl/clock_mux_leg.sv
+++ b/rtl/clock_mux_leg.sv
@@ -6,6 +6,7 @@
 module clock_mux_leg (
   input  logic clk,
   input  logic rst_n,
+  input  logic test_rst_n,
   input  logic enable,
   output logic leg_on,
   output logic start_toggle,
@@ -29,10 +30,13 @@
     .Q       (sync_first)
   );
 
+  // The functional reset clears only the first stage, so that leg_on and the
+  // latch input change at a falling edge of the leg clock, never while the
+  // latch is open late in the low phase
   sky130_fd_sc_hd__dfrtn_1 u_sync_second (
     .CLK_N   (clk),
     .D       (sync_first),
-    .RESET_B (rst_n),
+    .RESET_B (test_rst_n),
     .Q       (sync_second)
   );
 
@@ -46,7 +50,7 @@
   sky130_fd_sc_hd__dfrtn_1 u_on (
     .CLK_N   (clk),
     .D       (sync_second),
-    .RESET_B (rst_n),
+    .RESET_B (test_rst_n),
     .Q       (leg_on)
   );
 
@@ -73,8 +77,8 @@
   // Enable latch and output gate
   // --------------------------------------------------------------------------
 
-  // Not reset: a reset that lands in the high phase must wait for the
-  // falling edge, or the output would carry a runt pulse
+  // Not reset: leg_on falls only at a falling edge, and the latch passes it
+  // while the clock is low
   sky130_fd_sc_hd__dlxtn_1 u_latch (
     .D      (leg_on),
     .GATE_N (clk),
--- a/rtl/demod.sv
+++ b/rtl/demod.sv
@@ -235,21 +235,22 @@
   logic [LANES*24-1:0]   in_r;
 
   input_stage #(.LANES(LANES)) u_input_stage (
-    .clk             (clk_sample),
-    .port_rst_n      (port_rst_n),
-    .ramp_rst_n      (ramp_rst_n),
-    .hold            (hold),
-    .restart         (restart),
-    .cfg_d           (cfg_d),
-    .cfg_g           (cfg_g),
-    .adc_data        (adc_data),
-    .adc_valid       (adc_valid),
-    .adc_trace_start (adc_trace_start),
-    .out_valid       (in_valid),
-    .out_start       (in_start),
-    .out_x           (in_x),
-    .out_y           (in_y),
-    .out_r           (in_r)
+    .clk              (clk_sample),
+    .port_rst_n       (port_rst_n),
+    .ramp_rst_n       (ramp_rst_n),
+    .leg_start_toggle (leg_start_toggle),
+    .hold             (hold),
+    .restart          (restart),
+    .cfg_d            (cfg_d),
+    .cfg_g            (cfg_g),
+    .adc_data         (adc_data),
+    .adc_valid        (adc_valid),
+    .adc_trace_start  (adc_trace_start),
+    .out_valid        (in_valid),
+    .out_start        (in_start),
+    .out_x            (in_x),
+    .out_y            (in_y),
+    .out_r            (in_r)
   );
 
   logic                  tr_valid;
--- a/rtl/input_stage.sv
+++ b/rtl/input_stage.sv
@@ -11,6 +11,7 @@
   input  logic                clk,
   input  logic                port_rst_n,
   input  logic [3:0]          ramp_rst_n,
+  input  logic [1:0]          leg_start_toggle,
   input  logic                hold,
   input  logic                restart,
   input  logic [D_WIDTH-1:0]  cfg_d,
@@ -96,18 +97,28 @@
   logic                  port_start;
   logic                  port_hold;
   logic [WORD_WIDTH-1:0] port_data;
+  logic [1:0]            port_toggle_seen;
+  logic [3:0]            port_start_hold;
+  logic                  port_leg_started;
+
+  // Hold reaches the port five cycles after it leaves the body. A leg start
+  // is seen here at the new leg's first edge, and the port is held from
+  // that edge through the next four, until the hold of its restart arrives.
+  assign port_leg_started = |(leg_start_toggle ^ port_toggle_seen);
 
-  // Hold reaches the port five cycles after it leaves the body, so a word
-  // is taken only if hold was low four cycles before the word was presented.
   always_ff @(posedge clk or negedge port_rst_n) begin
     if (!port_rst_n) begin
-      port_valid <= 1'b0;
-      port_start <= 1'b0;
-      port_hold  <= 1'b1;
+      port_valid       <= 1'b0;
+      port_start       <= 1'b0;
+      port_hold        <= 1'b1;
+      port_toggle_seen <= 2'b00;
+      port_start_hold  <= 4'b0000;
     end else begin
-      port_valid <= adc_valid;
-      port_start <= adc_trace_start;
-      port_hold  <= hold_retime[0];
+      port_valid       <= adc_valid;
+      port_start       <= adc_trace_start;
+      port_hold        <= hold_retime[0] | port_leg_started | (|port_start_hold);
+      port_toggle_seen <= leg_start_toggle;
+      port_start_hold  <= {port_start_hold[2:0], port_leg_started};
     end
   end
 
