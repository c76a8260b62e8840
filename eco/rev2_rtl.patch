# ============================================================================
# rev2_rtl.patch
# Revision 2.0 RTL: clock gates for power
# ============================================================================
--- a/rtl/cordic_vector.sv
+++ b/rtl/cordic_vector.sv
@@ -3,13 +3,20 @@
 // Pipelined vectoring CORDIC, angle and magnitude
 // ============================================================================
 
-module cordic_vector #(
+module cordic_vector
+  import demod_pkg::*;
+#(
   parameter int WIDTH           = 16,
   parameter int TAG_WIDTH       = 1,
-  parameter int STEPS_PER_STAGE = 2
+  parameter int STEPS_PER_STAGE = 2,
+  parameter bit GATE_STAGES     = 1'b0,
+  localparam int STAGES         = (CORDIC_STEPS + STEPS_PER_STAGE - 1) / STEPS_PER_STAGE
 ) (
   input  logic                    clk,
   input  logic                    rst_n,
+  /* verilator lint_off UNUSEDSIGNAL */
+  input  logic                    scan_en,
+  /* verilator lint_on UNUSEDSIGNAL */
   input  logic                    in_valid,
   input  logic signed [WIDTH-1:0] in_x,
   input  logic signed [WIDTH-1:0] in_y,
@@ -17,18 +24,46 @@
   output logic                    out_valid,
   output logic [15:0]             out_angle,
   output logic [WIDTH-1:0]        out_magnitude,
-  output logic [TAG_WIDTH-1:0]    out_tag
+  output logic [TAG_WIDTH-1:0]    out_tag,
+  output logic [STAGES:0]         stage_clk
 );
 
-  import demod_pkg::*;
+  logic [STAGES:0]         valid_q;
 
-  localparam int STAGES = (CORDIC_STEPS + STEPS_PER_STAGE - 1) / STEPS_PER_STAGE;
+  // Each stage writes its own element on its own stage clock. The arrays
+  // are packed, so that synthesis and sign-off read them as registers and
+  // not as memories with a write clock for each stage. Their elements are
+  // only copied: the arithmetic is on the signed step values below.
+  /* verilator lint_off MULTIDRIVEN */
+  logic [STAGES:0][WIDTH-1:0]     x_q;
+  logic [STAGES:0][WIDTH-1:0]     y_q;
+  logic [STAGES:0][15:0]          z_q;
+  logic [STAGES:0][TAG_WIDTH-1:0] tag_q;
+  /* verilator lint_on MULTIDRIVEN */
+
+  // Stage clocks. With GATE_STAGES set, a stage's data registers are
+  // clocked only when a valid word enters, and keep a stale word otherwise.
+  // The valid bits stay on the free clock.
+  for (genvar stage = 0; stage <= STAGES; stage++) begin : g_stage_clock
+    if (GATE_STAGES) begin : g_gated
+      logic stage_enable;
+
+      if (stage == 0) begin : g_first
+        assign stage_enable = in_valid;
+      end else begin : g_next
+        assign stage_enable = valid_q[stage-1];
+      end
 
-  logic [STAGES:0]         valid_q;
-  logic signed [WIDTH-1:0] x_q     [STAGES+1];
-  logic signed [WIDTH-1:0] y_q     [STAGES+1];
-  logic [15:0]             z_q     [STAGES+1];
-  logic [TAG_WIDTH-1:0]    tag_q   [STAGES+1];
+      clock_gate u_clock_gate (
+        .clk         (clk),
+        .enable      (stage_enable),
+        .test_enable (scan_en),
+        .gated_clk   (stage_clk[stage])
+      );
+    end else begin : g_free
+      assign stage_clk[stage] = clk;
+    end
+  end
 
   // Half-plane fold
   always_ff @(posedge clk or negedge rst_n) begin
@@ -39,7 +74,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge stage_clk[0]) begin
     tag_q[0] <= in_tag;
     if (in_x < 0) begin
       x_q[0] <= -in_x;
@@ -86,7 +121,7 @@
       end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge stage_clk[stage+1]) begin
       x_q[stage+1]   <= x_step[STEPS_PER_STAGE];
       y_q[stage+1]   <= y_step[STEPS_PER_STAGE];
       z_q[stage+1]   <= z_step[STEPS_PER_STAGE];
--- a/rtl/ref_tracker.sv
+++ b/rtl/ref_tracker.sv
@@ -81,13 +81,15 @@
     assign reference_i = {{2{in_r[lane*24 + 11]}}, in_r[lane*24      +: 12], 2'b00};
     assign reference_q = {{2{in_r[lane*24 + 23]}}, in_r[lane*24 + 12 +: 12], 2'b00};
 
-    // Magnitude and tag are not needed
+    // Magnitude, tag and stage clocks are not needed. The stages are left
+    // ungated, since a word enters them in every valid cycle.
     /* verilator lint_off PINCONNECTEMPTY */
     cordic_vector #(
       .WIDTH (16)
     ) u_cordic (
       .clk           (pipeline_clk),
       .rst_n         (rst_n),
+      .scan_en       (scan_en),
       .in_valid      (in_valid),
       .in_x          (reference_i),
       .in_y          (reference_q),
@@ -95,7 +97,8 @@
       .out_valid     (lane_delta_valid[lane]),
       .out_angle     (delta[lane]),
       .out_magnitude (),
-      .out_tag       ()
+      .out_tag       (),
+      .stage_clk     ()
     );
     /* verilator lint_on PINCONNECTEMPTY */
   end
--- a/rtl/phase_unit.sv
+++ b/rtl/phase_unit.sv
@@ -8,6 +8,7 @@
 (
   input  logic                 clk,
   input  logic                 rst_n,
+  input  logic                 scan_en,
   input  logic                 restart,
   input  logic                 in_valid,
   input  logic [BIN_WIDTH-1:0] in_index,
@@ -35,22 +36,27 @@
   // Angle and magnitude
   // --------------------------------------------------------------------------
 
-  logic        vector_valid;
-  logic [15:0] theta;
-  logic [1:0]  vector_flags;
+  logic                  vector_valid;
+  logic [15:0]           theta;
+  logic [1:0]            vector_flags;
+  logic [UNWRAP_STAGE:1] stage_clk;
 
   // Bits 33:32 of the magnitude are always zero (A is below 2^31)
   /* verilator lint_off UNUSEDSIGNAL */
   logic [33:0] magnitude;
   /* verilator lint_on UNUSEDSIGNAL */
 
+  // Bins arrive K/2 cycles apart, so each stage is clocked only when a bin
+  // enters it. stage_clk[k] is the clock of vector stage k - 1.
   cordic_vector #(
     .WIDTH           (34),
     .TAG_WIDTH       (2),
-    .STEPS_PER_STAGE (2)
+    .STEPS_PER_STAGE (2),
+    .GATE_STAGES     (1'b1)
   ) u_vector (
     .clk           (clk),
     .rst_n         (rst_n),
+    .scan_en       (scan_en),
     .in_valid      (in_valid),
     .in_x          ({{2{in_i[31]}}, in_i}),
     .in_y          ({{2{in_q[31]}}, in_q}),
@@ -58,32 +64,39 @@
     .out_valid     (vector_valid),
     .out_angle     (theta),
     .out_magnitude (magnitude),
-    .out_tag       (vector_flags)
+    .out_tag       (vector_flags),
+    .stage_clk     (stage_clk)
   );
 
   // --------------------------------------------------------------------------
   // Bin index alongside the vector pipeline
   // --------------------------------------------------------------------------
 
-  logic [UNWRAP_STAGE-1:1] stage_valid;
-  logic [BIN_WIDTH-1:0]    stage_index [1:UNWRAP_STAGE];
+  logic [READ_STAGE:1]  stage_valid;
+  /* verilator lint_off MULTIDRIVEN */
+  // Packed, so that synthesis and sign-off read it as registers and not as
+  // a memory with a write clock for each stage
+  logic [UNWRAP_STAGE:1][BIN_WIDTH-1:0] stage_index;
+  /* verilator lint_on MULTIDRIVEN */
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       stage_valid <= '0;
     end else begin
-      stage_valid <= {stage_valid[UNWRAP_STAGE-2:1], in_valid};
+      stage_valid <= {stage_valid[READ_STAGE-1:1], in_valid};
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (in_valid) begin
-      stage_index[1] <= in_index;
-    end
-    for (int stage = 2; stage <= UNWRAP_STAGE; stage++) begin
-      if (stage_valid[stage-1]) begin
-        stage_index[stage] <= stage_index[stage-1];
-      end
+  // Index stage k loads on the clock of vector stage k - 1, whose gate
+  // opens as the bin enters that stage. stage_valid is kept only as far as
+  // the read.
+  always_ff @(posedge stage_clk[1]) begin
+    stage_index[1] <= in_index;
+  end
+
+  for (genvar stage = 2; stage <= UNWRAP_STAGE; stage++) begin : g_index
+    always_ff @(posedge stage_clk[stage]) begin
+      stage_index[stage] <= stage_index[stage-1];
     end
   end
 
@@ -122,14 +135,30 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (out_valid) begin
-      history1_index <= out_index;
-      history1_phi   <= out_phi;
-    end
-    if (history1_valid) begin
-      history2_phi <= history1_phi;
-    end
+  logic history1_clk;
+  logic history2_clk;
+
+  clock_gate u_history1_clock_gate (
+    .clk         (clk),
+    .enable      (out_valid),
+    .test_enable (scan_en),
+    .gated_clk   (history1_clk)
+  );
+
+  clock_gate u_history2_clock_gate (
+    .clk         (clk),
+    .enable      (history1_valid),
+    .test_enable (scan_en),
+    .gated_clk   (history2_clk)
+  );
+
+  always_ff @(posedge history1_clk) begin
+    history1_index <= out_index;
+    history1_phi   <= out_phi;
+  end
+
+  always_ff @(posedge history2_clk) begin
+    history2_phi <= history1_phi;
   end
 
   // --------------------------------------------------------------------------
@@ -143,6 +172,7 @@
 
   for (genvar bank = 0; bank < 4; bank++) begin : g_bank
     logic       enable;
+    logic       memory_clk;
     logic [8:0] address;
 
     assign read_bank[bank]          = stage_valid[READ_STAGE] && (read_index[1:0] == 2'(bank));
@@ -161,8 +191,18 @@
       end
     end
 
+    // The memory is clocked only in the cycles that select it. Its read
+    // data holds while the clock is stopped, and is used only in the cycle
+    // after a read.
+    clock_gate u_clock_gate (
+      .clk         (clk),
+      .enable      (enable),
+      .test_enable (scan_en),
+      .gated_clk   (memory_clk)
+    );
+
     sram_512x32_single u_memory (
-      .clk        (clk),
+      .clk        (memory_clk),
       .enable     (enable),
       .write      (!read_bank[bank]),
       .address    (address),
@@ -170,7 +210,8 @@
       .read_data  (read_data[bank])
     );
 
-    // Read data is valid only after the falling edge
+    // Read data is valid only after the falling edge. The capture stays on
+    // the free clock.
     always_ff @(posedge clk) begin
       phase_read[bank] <= read_data[bank];
     end
@@ -192,7 +233,8 @@
   assign match_history1 = out_valid && (out_index == next_index);
   assign match_history2 = history1_valid && (history1_index == next_index);
 
-  always_ff @(posedge clk) begin
+  // Taken as the bin enters the unwrap stage
+  always_ff @(posedge stage_clk[UNWRAP_STAGE]) begin
     from_history1 <= match_history1;
     from_history2 <= !match_history1 && match_history2;
     for (int bank = 0; bank < 4; bank++) begin
@@ -275,15 +317,22 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (vector_valid) begin
-      out_index <= unwrap_index;
-      out_first <= vector_flags[1];
-      out_last  <= vector_flags[0];
-      out_seed  <= seeded;
-      out_phi   <= {seeded ? {16{theta[15]}} : turns, theta};
-      out_amp   <= magnitude[31:0];
-    end
+  logic output_clk;
+
+  clock_gate u_output_clock_gate (
+    .clk         (clk),
+    .enable      (vector_valid),
+    .test_enable (scan_en),
+    .gated_clk   (output_clk)
+  );
+
+  always_ff @(posedge output_clk) begin
+    out_index <= unwrap_index;
+    out_first <= vector_flags[1];
+    out_last  <= vector_flags[0];
+    out_seed  <= seeded;
+    out_phi   <= {seeded ? {16{theta[15]}} : turns, theta};
+    out_amp   <= magnitude[31:0];
   end
 
   // --------------------------------------------------------------------------
--- a/rtl/stream_fifo.sv
+++ b/rtl/stream_fifo.sv
@@ -8,6 +8,7 @@
 (
   input  logic                 clk_sample,
   input  logic                 sample_rst_n,
+  input  logic                 scan_en,
   input  logic                 clk_sys,
   input  logic                 sys_rst_n,
   input  logic                 restart,
@@ -93,16 +94,41 @@
   // Entries
   // --------------------------------------------------------------------------
 
-  logic [68:0] entries [16];
+  // Packed, so that synthesis and sign-off read the entries as registers
+  // and not as one memory with sixteen write clocks
+  /* verilator lint_off MULTIDRIVEN */
+  logic [15:0][68:0] entries;
+  /* verilator lint_on MULTIDRIVEN */
+
+  // Each entry is clocked only in the cycle that writes it
+  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
+    logic entry_write;
+    logic entry_clk;
+
+    assign entry_write = write_enable && (write_address == 4'(entry));
+
+    clock_gate u_clock_gate (
+      .clk         (clk_sample),
+      .enable      (entry_write),
+      .test_enable (scan_en),
+      .gated_clk   (entry_clk)
+    );
 
-  always_ff @(posedge clk_sample) begin
-    if (write_enable) begin
-      entries[write_address] <= write_beat;
+    always_ff @(posedge entry_clk) begin
+      entries[entry] <= write_beat;
     end
   end
 
-  // Read across domains, stable once the write pointer has been seen
-  assign read_beat = entries[read_address];
+  // Read across domains, stable once the write pointer has been seen. The
+  // read goes through a word array, so that it is a multiplexer of 16
+  // words and not a shift of the packed entries by 69 times the address.
+  logic [68:0] entry_word [16];
+
+  for (genvar entry = 0; entry < 16; entry++) begin : g_word
+    assign entry_word[entry] = entries[entry];
+  end
+
+  assign read_beat = entry_word[read_address];
 
   // --------------------------------------------------------------------------
   // Read side (clk_sys)
--- a/rtl/demod.sv
+++ b/rtl/demod.sv
@@ -354,6 +354,7 @@
   phase_unit u_phase_unit (
     .clk          (clk_sample),
     .rst_n        (body_rst_n),
+    .scan_en      (scan_shift_en),
     .restart      (restart),
     .in_valid     (bin_valid),
     .in_index     (bin_index),
@@ -376,6 +377,7 @@
   stream_fifo u_stream_fifo (
     .clk_sample    (clk_sample),
     .sample_rst_n  (body_rst_n),
+    .scan_en       (scan_shift_en),
     .clk_sys       (clk_sys),
     .sys_rst_n     (sys_rst_sync_n),
     .restart       (restart),
