# ============================================================================
# testbench.patch
# Revision 1.1 testbench: saturating DROPPED and revision ID
# ============================================================================
--- a/tb/demod_tb.sv
+++ b/tb/demod_tb.sv
@@ -80,6 +80,7 @@
   int    segment_count = 0;
   int    errors        = 0;
   bit    loaded        = 0;
+  int    watchdog_us   = 0;
 
   function automatic int field(int number, int index);
     return int'(segment_table[HEADER_WORDS + SEGMENT_WORDS*number + index]);
@@ -814,7 +815,7 @@
       ring_read(unmapped[index], value);
     end
     ring_write(ID, 16'h1234);
-    ring_read(ID, value);
+    expect_register(ID, 16'hFFFF, 16'hD302);
     ring_write(DROPPED, 16'hFFFF);
     expect_register(DROPPED, 16'hFFFF, 16'h0000);
     ring_write(STATUS, 16'hFFFF);
@@ -866,12 +867,159 @@
   endtask
 
   // ==========================================================================
+  // Dropped count saturation
+  // ==========================================================================
+
+  localparam int  FILL_BINS       = 64;
+  localparam int  HELD_BINS       = 16;
+  localparam int  FURTHER_BINS    = 512;
+  localparam int  SATURATION_BINS = 65536 + 2*FILL_BINS + FURTHER_BINS;
+  localparam real SETTLE_NS       = 3000.0;
+
+  int offered_bins = 0;
+
+  function automatic logic [15:0] saturated(input int count);
+    return count > 32'hFFFF ? 16'hFFFF : count[15:0];
+  endfunction
+
+  task automatic expect_dropped(input logic [15:0] expected, input string when);
+    logic [15:0] count;
+    ring_read(DROPPED, count);
+    if (count !== expected)
+      report($sformatf("DROPPED reads %h %s, expected %h", count, when, expected));
+    else
+      $display("%0.3f ns DROPPED %h %s", $realtime, count, when);
+  endtask
+
+  // With K 4 and N 1 every second word completes a bin, the fastest rate the
+  // interface allows. Each bin is its own trace, so no cut beat is written.
+  task automatic offer_bins(input int count);
+    repeat (count) begin
+      offer(1, 1, {noise(), noise(), noise(), noise(), noise()[15:0]});
+      offer(1, 0, {noise(), noise(), noise(), noise(), noise()[15:0]});
+      offered_bins++;
+    end
+    offer(0, 0, '0);
+    #(SETTLE_NS);
+  endtask
+
+  // Reads between the settled counts see every Gray bit change. A read may
+  // never fall below the one before it or run ahead of the bins offered.
+  task automatic drop_with_reads(input int count, input int drops);
+    int          first_bin;
+    int          previous;
+    int          reads;
+    int          wrong;
+    bit          done;
+    logic [15:0] value;
+    string       first_wrong;
+    first_bin = offered_bins;
+    previous = saturated(drops);
+    reads = 0;
+    wrong = 0;
+    done = 0;
+    fork
+      begin
+        offer_bins(count);
+        done = 1;
+      end
+      while (!done) begin
+        ring_read(DROPPED, value);
+        reads++;
+        if (value < previous || value > saturated(drops + offered_bins - first_bin)) begin
+          if (wrong == 0)
+            first_wrong = $sformatf("%h after %h at %0.3f ns", value, 16'(previous), $realtime);
+          wrong++;
+        end
+        previous = value;
+      end
+    join
+    if (wrong > 0)
+      report($sformatf("DROPPED read %s under traffic, %0d of %0d reads wrong", first_wrong,
+                       wrong, reads));
+  endtask
+
+  // The output register and fifteen FIFO entries take the first bins,
+  // because one entry is kept for a cut beat. Trace starts before sample
+  // D + G of the restart are not taken.
+  task automatic fill_stream();
+    repeat (16)
+      offer(1, 0, {noise(), noise(), noise(), noise(), noise()[15:0]});
+    offer_bins(FILL_BINS);
+  endtask
+
+  task automatic clear_stream();
+    #1.1;
+    sys_rst_n = 0;
+    #200.0;
+    sys_rst_n = 1;
+    #1500.0;
+  endtask
+
+  task automatic saturate_dropped();
+    int drops;
+    int earlier_beats;
+
+    // K 4 with the stream stalled. The ring reset of this run left the
+    // registers at their reset values, so G and D are written too.
+    drops = saturated(u_stream.dropped);
+    ring_write(K_HR, 16'd4);
+    ring_write(G_HR, 16'd4);
+    ring_write(D_HR, 16'd16);
+    ring_write(N_BINS, 16'd1);
+    ring_write(CONTROL, 16'h0001);
+    tready_mode = 1;
+    wait_restart(0);
+
+    // FIFO full
+    fill_stream();
+    drops += FILL_BINS - HELD_BINS;
+    expect_dropped(saturated(drops), "with the FIFO full");
+
+    // One below the top
+    if (drops >= 16'hFFFE)
+      report($sformatf("DROPPED starts at %0d, too high for a count below the top", drops));
+    drop_with_reads(16'hFFFE - drops, drops);
+    expect_dropped(16'hFFFE, "one drop below the top");
+
+    // Past the top
+    offer_bins(2);
+    expect_dropped(16'hFFFF, "after 65536 drops");
+
+    // Further drops
+    drop_with_reads(FURTHER_BINS, 16'hFFFF);
+    expect_dropped(16'hFFFF, $sformatf("after %0d further drops", FURTHER_BINS));
+
+    // A stream reset empties the FIFO and the output register and keeps the
+    // count
+    earlier_beats = u_stream.beats;
+    clear_stream();
+    expect_dropped(16'hFFFF, "after a stream reset");
+
+    // A sample reset clears the count, which then starts again from 0
+    sample_rst_n = 0;
+    #300.0;
+    sample_rst_n = 1;
+    wait_restart(0);
+    expect_dropped(16'h0000, "after a sample reset");
+    fill_stream();
+    expect_dropped(16'(FILL_BINS - HELD_BINS), "with the FIFO full again");
+
+    // The stalled bins are lost in a second stream reset
+    clear_stream();
+    tready_mode = 0;
+    #2000.0;
+    if (u_stream.beats != earlier_beats)
+      report($sformatf("%0d beats left the stream after the saturation traffic",
+                       u_stream.beats - earlier_beats));
+  endtask
+
+  // ==========================================================================
   // Run
   // ==========================================================================
 
   initial begin
     real period;
-    int  watchdog;
     if (!$value$plusargs("test=%s", test))
       test = "workload_hr";
     verbose = $test$plusargs("verbose");
@@ -882,7 +1030,9 @@
     $readmemh({"tests/cases/", test, "_schedule.hex"}, schedule);
     u_stream.load({"tests/cases/", test, "_bins.hex"});
     segment_count = segment_table[0];
-    watchdog = segment_table[1];
+    watchdog_us = segment_table[1];
+    if (test == "backpressure")
+      watchdog_us += int'(3.0 * SATURATION_BINS * hr_period / 1000.0);
     rate_sel = segment_table[2][0];
     running_rate = rate_sel;
     loaded = 1;
@@ -921,7 +1071,7 @@
       if (field(number, F_CHECK_DROP) != 0) begin
         logic [15:0] count;
         ring_read(DROPPED, count);
-        if (count !== u_stream.dropped[15:0])
+        if (count !== saturated(u_stream.dropped))
           report($sformatf("DROPPED reads %0d, the stream shows %0d bins dropped", count,
                            u_stream.dropped));
         else
@@ -935,6 +1085,8 @@
                  figure);
       end
     end
+    if (test == "backpressure")
+      saturate_dropped();
     $display("RUN %s: %0d beats, %0d cut beats, %0d bins not delivered, %0d ring words, %0.1f us",
              test, u_stream.beats, u_stream.cuts, u_stream.dropped, u_ring.forwarded,
              $realtime / 1000.0);
@@ -947,7 +1099,7 @@
 
   initial begin
     wait (loaded);
-    #(1000.0 * segment_table[1]);
+    #(1000.0 * watchdog_us);
     report("watchdog expired");
     $display("BENCH FAIL");
     $finish;
--- a/tb/ring_monitor.sv
+++ b/tb/ring_monitor.sv
@@ -40,7 +40,7 @@
   endfunction
 
   function automatic void reset_image();
-    image[0]  = 16'hD301;
+    image[0]  = 16'hD302;
     image[1]  = 16'h0000;
     image[2]  = 16'h0000;
     image[3]  = 16'h0000;
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -178,6 +178,45 @@
 all                  watchdog of 1.5 times the run estimate plus 50 us
 ===================  ===========================================================
 
+3.4 Dropped count
+-----------------
+
+DROPPED saturates at 0xFFFF. Reaching it takes more than 65,535 drops, so
+the backpressure run ends with a sequence at the highest bin rate the
+interface allows. After its own checks the run writes K 4, G 4, D 16 and
+N 1 for clk_hr, applies them and holds m_axis_tready at 0. Every second
+valid word then starts a trace and completes its only bin, 45 million bins
+a second at 90 MHz. The output register and 15 FIFO entries take the first
+16 bins, because one entry is kept for a cut beat. Every later bin is
+dropped, and no cut beat is written, because each trace ends with its one
+bin.
+
+DROPPED is read at the points below, where "earlier" stands for the drops
+of the run before the sequence. Apart from the reads under traffic, the
+count is read 3 us after the last bin is formed, so that it has settled.
+
+==============================  ================  ===========================
+Point                           Drops since the   DROPPED
+                                sample reset
+==============================  ================  ===========================
+after 64 bins                   earlier + 48      exact count
+during the next bins            up to 65,534      rising only, and never ahead
+                                                  of the bins offered
+after them                      65,534            0xFFFE
+after 2 more bins               65,536            0xFFFF
+during and after 512 more bins  66,048            0xFFFF
+after a stream reset            66,048            0xFFFF
+after a sample reset            0                 0x0000
+after 64 more bins              48                0x0030
+==============================  ================  ===========================
+
+The reads under traffic come about every 160 ns, so every Gray bit of the
+crossing is seen both high and low. A second stream reset drops the bins
+held in the FIFO and on m_axis, so no beat may leave the stream when
+m_axis_tready rises again. The sequence adds about 1.49 ms of simulated
+time, and the run's watchdog grows by 1.5 times the time of its converter
+words.
+
 4 Runs
 ======
 
@@ -205,10 +244,11 @@
 clock_switch   hr to lr and back under traffic, a 14 ns rate_sel pulse under
                traffic and a 40 ns pulse while idle; early trace starts are
                ignored after each restart
-backpressure   K 4 and N 33, then N 1, under seven stream ready patterns;
-               cut and dropped traces, seeds of bins delivered later, DROPPED
-               equal to the bins that never reached the stream; a ring reset
-               after the stalls with more than 300 bins dropped
+backpressure   K 4 and N 33, then K 8 and N 1, under seven stream ready
+               patterns; cut and dropped traces, seeds of bins delivered
+               later, DROPPED equal to the bins that never reached the
+               stream; a ring reset after the stalls with more than 300 bins
+               dropped; then the saturation of DROPPED (section 3.4)
 config_writes  writes of all seven configuration registers under traffic,
                APPLY after traffic (cut beat), APPLY under traffic, merged
                APPLY, second APPLY after the fetch
@@ -268,6 +308,9 @@
 read side flush sent back from   The handshake takes a few more cycles before
 LEAVE to PARK while the write    the sample side writes again. The interface
 side is parked                   gives no bound on that time.
+DROPPED crossed as a binary      Every synchronizer flop takes its input at the
+count, encoded and decoded       same clk_ring edge in simulation, so no read
+alike                            shows a torn value.
 scan_en stuck at 1 at the shift  In the RTL the gate drives only the clock
 enable gate                      gates' test enables, which the change holds
                                  open in a scan capture, and the testbench
