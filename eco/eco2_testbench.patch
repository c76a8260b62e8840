# ============================================================================
# eco2_testbench.patch
# Revision 1.2 testbench: reset release checks
# ============================================================================
--- a/tb/demod_tb.sv
+++ b/tb/demod_tb.sv
@@ -1015,6 +1015,215 @@
   endtask
 
   // ==========================================================================
+  // Reset release
+  // ==========================================================================
+
+  // Ring words presented at the first three edges after ring_rst_n rises
+  int          ring_edge = 4;
+  bit          ring_presented [1:3];
+  logic [15:0] ring_word      [1:3];
+  int          ring_releases  = 0;
+
+  function automatic void judge_ring_word(input int number);
+    if (number < 3) begin
+      if (ring_out_valid !== 1'b0)
+        report($sformatf("ring word %h presented at edge %0d after ring_rst_n rose was forwarded",
+                         ring_word[number], number));
+    end else if (ring_out_valid !== 1'b1 || ring_out_data[14:0] !== ring_word[3][14:0]) begin
+      report($sformatf("ring word %h presented at edge 3 after ring_rst_n rose was not accepted",
+                       ring_word[3]));
+    end else if (ring_presented[1] && ring_presented[2]) begin
+      ring_releases++;
+    end
+  endfunction
+
+  // The output at each edge is judged before the word of that edge is taken
+  always @(posedge clk_ring) begin
+    if (ring_rst_n !== 1'b1) begin
+      ring_edge = 0;
+    end else if (ring_edge < 4) begin
+      if (ring_edge > 0 && ring_presented[ring_edge])
+        judge_ring_word(ring_edge);
+      ring_edge++;
+      if (ring_edge < 4) begin
+        ring_presented[ring_edge] = ring_in_valid === 1'b1;
+        ring_word[ring_edge] = ring_in_data;
+      end
+    end
+  end
+
+  // A write of K_HR at edges 1 and 2, then a read of ID from edge 3
+  task automatic ring_release_words();
+    ring_drive(16'h0055);
+    ring_drive(header(0, 6'd1, ID));
+    ring_drive(noise()[15:0]);
+    ring_idle(2);
+  endtask
+
+  // The first release comes 2.9 ns before the edge that takes the word of
+  // edge 1, the second 1 ns after an edge
+  task automatic ring_release_pair();
+    ring_acquire();
+    ring_drive(header(1, 6'd1, K_HR));
+    #17.1;
+    ring_rst_n = 1;
+    ring_release_words();
+
+    @(posedge clk_ring);
+    #1.0;
+    ring_rst_n = 0;
+    @(posedge clk_ring);
+    #1.0;
+    ring_rst_n = 1;
+    ring_drive(header(1, 6'd1, K_HR));
+    ring_release_words();
+    ring_lock = 0;
+  endtask
+
+  // ==========================================================================
+  // Sample reset release
+  // ==========================================================================
+
+  // Mode hr with D 16 and G 4, so that the tenth word after the restart is
+  // the first that may start a trace
+  localparam int  RELEASE_PHASES   = 16;
+  localparam real RING_PERIOD      = 40.0;
+  localparam int  FIRST_WORD_EDGE  = 137;
+  localparam int  RELEASE_D        = 16;
+  localparam int  RELEASE_G        = 4;
+  localparam int  FIRST_START_EDGE = FIRST_WORD_EDGE + (RELEASE_D + RELEASE_G) / 2;
+  localparam real RELEASE_LOW      = 200.0;
+  localparam real BEAT_WAIT        = 1500.0;
+  localparam int  RELEASE_WATCHDOG = 400;
+
+  bit      release_first    = 0;
+  realtime ring_rise        = 0.0;
+  bit      release_driving  = 0;
+  bit      release_counting = 0;
+  bit      trace_mark       = 0;
+  int      release_beats    = 0;
+  int      sample_releases  = 0;
+  int      early_exposed    = 0;
+
+  always @(posedge clk_ring)
+    ring_rise = $realtime;
+
+  always @(posedge clk_sys) begin
+    if (release_counting && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
+      release_beats++;
+  end
+
+  // Time since the last clk_ring rising edge
+  function automatic real ring_phase(input realtime moment);
+    real since;
+    since = moment - ring_rise;
+    return since - RING_PERIOD * $floor(since / RING_PERIOD);
+  endfunction
+
+  // Valid words, trace start only on request
+  task automatic drive_release_words();
+    while (release_driving) begin
+      @(negedge clk_hr);
+      if (release_driving) begin
+        adc_data = {noise(), noise(), noise(), noise(), noise()[15:0]};
+        adc_valid = 1;
+        adc_trace_start = trace_mark;
+      end
+    end
+    adc_valid = 0;
+    adc_trace_start = 0;
+  endtask
+
+  // The release is placed so that sample edge 9 falls the given time after
+  // a clk_ring rising edge. One trace start is offered, at the first edge
+  // that may take it or, when early is set, at the edge before.
+  task automatic sample_release(input int number, input real phase, input bit early);
+    realtime eighth;
+    realtime ring_before;
+    real     offset;
+    real     tolerance;
+    bit      found;
+    int      start_edge;
+
+    sample_rst_n = 0;
+    #(RELEASE_LOW);
+
+    // Release point
+    found = 0;
+    tolerance = 0.5 * RING_PERIOD / RELEASE_PHASES;
+    for (int tries = 0; tries < 200 && !found; tries++) begin
+      @(negedge clk_hr);
+      offset = ring_phase($realtime + 13.5 * hr_period) - phase;
+      found = offset < tolerance && offset > -tolerance;
+    end
+    if (!found) begin
+      report($sformatf("sample release %0d: no release puts sample edge 9 %0.2f ns after clk_ring",
+                       number, phase));
+      return;
+    end
+    #(hr_period * (0.07 + 0.11 * (number % 8)));
+    sample_rst_n = 1;
+    release_beats = 0;
+    release_counting = 1;
+    release_driving = 1;
+    fork
+      drive_release_words();
+    join_none
+
+    // Sample edges 8 and 9, then the fetch on clk_ring
+    repeat (5) @(negedge clk_hr);
+    repeat (8) @(posedge clk_hr);
+    eighth = $realtime;
+    @(posedge clk_hr);
+    ring_before = ring_rise;
+    repeat (3) @(posedge clk_ring);
+
+    // Trace start
+    start_edge = early ? FIRST_START_EDGE - 1 : FIRST_START_EDGE;
+    repeat (start_edge - 1) @(posedge clk_hr);
+    trace_mark = 1;
+    @(posedge clk_hr);
+    trace_mark = 0;
+    #(BEAT_WAIT);
+    release_driving = 0;
+    release_counting = 0;
+
+    // A body reset released one edge early moves the fetch by a clk_ring
+    // cycle only when a clk_ring edge falls between sample edges 8 and 9
+    sample_releases++;
+    if (early && ring_before > eighth)
+      early_exposed++;
+    if (early && release_beats != 0)
+      report($sformatf("sample release %0d: trace start at edge %0d was taken, first allowed %0d",
+                       number, start_edge, FIRST_START_EDGE));
+    if (!early && release_beats != 1)
+      report($sformatf(
+        "sample release %0d: trace start at edge %0d, the first allowed, gave %0d beats, not 1",
+        number, start_edge, release_beats));
+  endtask
+
+  // Two releases at each of 16 phases over a clk_ring period
+  task automatic sample_release_sequence();
+    real phase;
+    ring_write(K_HR, 16'd4);
+    ring_write(G_HR, 16'(RELEASE_G));
+    ring_write(D_HR, 16'(RELEASE_D));
+    ring_write(N_BINS, 16'd1);
+    for (int step = 0; step < RELEASE_PHASES; step++) begin
+      phase = (step + 0.5) * RING_PERIOD / RELEASE_PHASES;
+      sample_release(2 * step, phase, 1);
+      sample_release(2 * step + 1, phase, 0);
+    end
+    sample_rst_n = 0;
+    $display(
+      "RESET sample: %0d releases checked, %0d early starts with a clk_ring edge after edge 8",
+      sample_releases, early_exposed);
+    if (sample_releases < 2 * RELEASE_PHASES || early_exposed < 2)
+      report($sformatf("%0d sample releases checked, %0d early starts exposed, expected %0d and 2",
+                       sample_releases, early_exposed, 2 * RELEASE_PHASES));
+  endtask
+
+  // ==========================================================================
   // Run
   // ==========================================================================
 
@@ -1033,11 +1242,17 @@
     watchdog_us = segment_table[1];
     if (test == "backpressure")
       watchdog_us += int'(3.0 * SATURATION_BINS * hr_period / 1000.0);
+    release_first = test == "reset_sample";
+    if (release_first)
+      watchdog_us += RELEASE_WATCHDOG;
     rate_sel = segment_table[2][0];
     running_rate = rate_sel;
     loaded = 1;
     $display("RUN %s: %0d segments, %0d records, clk_hr %0.3f ns", test, segment_count,
              segment_table[3], hr_period);
+    if (release_first)
+      $display("RUN %s: %0d sample reset releases before the segments", test,
+               2 * RELEASE_PHASES);
     if (segment_count == 0)
       report("no cases found");
 
@@ -1051,11 +1266,17 @@
     #0.5;
     scan_check = 1;
     #200.0;
-    u_stream.enabled = 1;
+    u_stream.enabled = !release_first;
     u_ring.enabled = 1;
-    ring_rst_n = 1;
     sys_rst_n = 1;
-    ring_idle(4);
+    ring_release_pair();
+
+    // The beats of the releases have no records, so the stream checker
+    // starts only once the sequence has left sample_rst_n low again
+    if (release_first) begin
+      sample_release_sequence();
+      u_stream.enabled = 1;
+    end
 
     for (int number = 0; number < segment_count; number++) begin
       run_segment(number);
@@ -1087,6 +1308,9 @@
     end
     if (test == "backpressure")
       saturate_dropped();
+    $display("RESET ring: %0d releases checked at edges 1 to 3", ring_releases);
+    if (ring_releases < 2)
+      report($sformatf("%0d ring reset releases checked, expected at least 2", ring_releases));
     $display("RUN %s: %0d beats, %0d cut beats, %0d bins not delivered, %0d ring words, %0.1f us",
              test, u_stream.beats, u_stream.cuts, u_stream.dropped, u_ring.forwarded,
              $realtime / 1000.0);
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -217,6 +217,79 @@
 time, and the run's watchdog grows by 1.5 times the time of its converter
 words.
 
+3.5 Reset release
+-----------------
+
+Each reset is released through a two-flop synchronizer in its domain. The
+interface specification (section 2) states what each domain may do at its
+ports after release, and the testbench checks it as listed below.
+
+============  ==============================  ====================================
+Reset         Rule after release              Check
+============  ==============================  ====================================
+ring_rst_n    the first word accepted is the  words presented at edges 1 and 2
+              one presented at the third      are not forwarded, the word of
+              rising edge of clk_ring         edge 3 is forwarded at edge 4
+sys_rst_n     a beat can be presented from    m_axis_tvalid is 0 at the first
+              the third rising edge of        three edges, so it can rise with
+              clk_sys                         the third at the earliest (3.3)
+sample_rst_n  the converter input is          words offered through and after
+              ignored until the restart       the sample resets of reset_sample,
+              ends, at a clk_hr edge fixed    and once BUSY reads 1 in every
+              by clk_hr and clk_ring          restart, leave no trace (2.1); the
+                                              first trace start is taken exactly
+                                              at that edge (3.6)
+============  ==============================  ====================================
+
+Every run begins with two ring resets. The first is released 2.9 ns before
+a clk_ring edge, 20 ns after sys_rst_n, and the second 1 ns after an edge.
+After each release a write of K_HR is presented at edges 1 and 2 and a read
+of ID at edges 3 and 4. The ring check applies after every release of
+ring_rst_n, the ring resets of the reset_ring and backpressure runs
+included. A release counts as checked when words were presented at all
+three edges, and a run with fewer than two checked releases fails. A
+failure reads, for example::
+
+  ERROR 263.900 ns bench: ring word 4104 presented at edge 1 after ring_rst_n rose was forwarded
+
+The stream side has no such edge. It leaves its stop state only after the
+flush handshake with the sample side (Afognak-DEMOD design specification,
+section 3.4), and the sample side then writes from the next trace start,
+so the first beat after a stream reset comes far later than the third
+edge.
+
+3.6 Sample reset release
+------------------------
+
+The run reset_sample begins with a sequence of sample reset releases,
+which checks the edge at which the restart that follows the release of
+sample_rst_n ends, as the integration notes (section 3) give it for mode
+hr. Edges are rising edges of clk_hr, counted from the
+third rising edge of clk_ring after sample edge 9. With a valid word at
+every edge, the first word taken is that of edge 137, and with D 16 and
+G 4 the first trace start taken is that of edge 147.
+
+The configuration is K 4, G 4, D 16 and N 1, so a trace start that is
+taken gives one beat. sample_rst_n is held low for 200 ns and released so
+that sample edge 9 falls at one of 16 phases, 1.25 ns to 38.75 ns after a
+clk_ring edge in steps of 2.5 ns, each within 1.25 ns. At each phase there
+are two releases. The first offers a trace start at edge 146, which must
+give no beat, and the second at edge 147, which must give exactly one.
+Beats are counted for 1.5 us after the trace start, about three times the
+latency.
+
+A body reset released one edge early moves the end of the restart only
+when a clk_ring edge falls between sample edges 8 and 9, which 5 of the
+16 phases give at 11.111 ns. The run reports how many early releases fell
+so, and fails below 2. The stream checker is off during the sequence,
+because its beats have no case records. The sequence ends with
+sample_rst_n low, as the run starts, and the segments of reset_sample
+then follow with the stream checker on. The sequence adds about 118 us of
+simulated time, and the run's watchdog grows by 400 us. A failure reads,
+for example::
+
+  ERROR 4939.364 ns bench: sample release 0: trace start at edge 146 was taken, first allowed 147
+
 4 Runs
 ======
 
@@ -229,7 +302,9 @@
 workload_hr    K 16, G 64, D 64, N 257, six back-to-back traces; prints the hr
                figure and gives the activity for power
 workload_lr    the same on clk_lr from reset (K 12, G 44, D 44); lr figure
-reset_sample   sample reset in mid-trace with m_axis_tready high, then low
+reset_sample   32 releases of sample_rst_n with a trace start at the last
+               edge before the first allowed one or at that edge (3.6); then
+               sample reset in mid-trace with m_axis_tready high, then low
                after a stall that must raise DROPPED, then with the stream
                idle and no trace open (no cut beat); converter words through
                and after each reset; STATUS.READY 0 while each reset is held;
@@ -300,11 +375,10 @@
                                  that time. A flag left over in scan mode
                                  reaches a decimator with no trace open and is
                                  dropped.
-body reset taken from the last   The restart begins one sample cycle earlier.
-ramp stage                       The interface fixes no cycle for it, and BUSY
-                                 is seen only through a synchronizer. The
-                                 release order assertion in ``demod`` catches
-                                 it.
+u_sys_reset bypassed as in scan  The read side leaves reset two clk_sys edges
+mode                             earlier, but its first beat still waits for
+                                 the flush handshake and a new trace, and the
+                                 interface gives no time for either.
 read side flush sent back from   The handshake takes a few more cycles before
 LEAVE to PARK while the write    the sample side writes again. The interface
 side is parked                   gives no bound on that time.
