# ============================================================================
# eco2_testbench.patch
# Revision 1.2 testbench: reset release checks
# ============================================================================
--- a/tb/demod_tb.sv
+++ b/tb/demod_tb.sv
@@ -1015,6 +1015,72 @@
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
   // Run
   // ==========================================================================
 
@@ -1053,9 +1119,8 @@
     #200.0;
     u_stream.enabled = 1;
     u_ring.enabled = 1;
-    ring_rst_n = 1;
     sys_rst_n = 1;
-    ring_idle(4);
+    ring_release_pair();
 
     for (int number = 0; number < segment_count; number++) begin
       run_segment(number);
@@ -1087,6 +1152,9 @@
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
@@ -217,6 +217,50 @@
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
+              ends                            and once BUSY reads 1 in every
+                                              restart, leave no trace (2.1)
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
+Only the ring domain has an edge that a bypassed synchronizer would move at
+the ports. The stream side leaves its stop state only after the flush
+handshake with the sample side (Afognak-DEMOD design specification,
+section 3.4), and the sample side then writes from the next trace start,
+so the first beat after a stream reset comes far later than the third
+edge. In the sample domain the design specification gives the edge at
+which each register of the reset chain is released (section 3.4, the port
+registers at edge 3 and the body at edge 8), but none of them is seen at
+the ports, and the restart that follows release has no fixed length there.
+The release order assertion in ``demod`` checks the chain.
+
 4 Runs
 ======
 
@@ -301,10 +345,18 @@
                                  reaches a decimator with no trace open and is
                                  dropped.
 body reset taken from the last   The restart begins one sample cycle earlier.
-ramp stage                       The interface fixes no cycle for it, and BUSY
-                                 is seen only through a synchronizer. The
+ramp stage, or u_body_reset      The interface fixes no cycle for it, and BUSY
+bypassed as in scan mode         is seen only through a synchronizer. The
                                  release order assertion in ``demod`` catches
                                  it.
+u_sample_reset bypassed as in    The whole reset chain and the restart begin
+scan mode                        one sample cycle earlier, in the same order,
+                                 so the release order assertion does not see
+                                 it either.
+u_sys_reset bypassed as in scan  The read side leaves reset two clk_sys edges
+mode                             earlier, but its first beat still waits for
+                                 the flush handshake and a new trace, and the
+                                 interface gives no time for either.
 read side flush sent back from   The handshake takes a few more cycles before
 LEAVE to PARK while the write    the sample side writes again. The interface
 side is parked                   gives no bound on that time.
