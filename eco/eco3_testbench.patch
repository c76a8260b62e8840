# ============================================================================
# eco3_testbench.patch
# Revision 1.3 testbench: leg start with a bin held
# ============================================================================
--- a/tb/demod_tb.sv
+++ b/tb/demod_tb.sv
@@ -1224,6 +1224,307 @@
   endtask
 
   // ==========================================================================
+  // Leg start with a bin held
+  // ==========================================================================
+
+  // K 4, G 6, D 20 and N 4 at both rates. Seven words after a trace start
+  // complete bins 0 to 2 and half of bin 3, so bins 0 and 1 leave and bin 2
+  // is held when the switch comes.
+  localparam int  LEG_K           = 4;
+  localparam int  LEG_G           = 6;
+  localparam int  LEG_D           = 20;
+  localparam int  LEG_N           = 4;
+  localparam int  LEG_HELD_WORDS  = 7;
+  localparam int  LEG_MARKED      = 96;
+  localparam int  LEG_TRACE_WORDS = 12;
+  localparam real LEG_BEAT_WAIT   = 2000.0;
+  localparam real LEG_MARGIN      = 1.0;
+  localparam int  LEG_WATCHDOG    = 100;
+
+  typedef struct packed {
+    logic [63:0] data;
+    logic [3:0]  user;
+    logic        last;
+  } beat_t;
+
+  bit          leg_watch    = 0;
+  beat_t       leg_beats [$];
+  int          leg_seeds    = 0;
+  logic [31:0] leg_phase [0:LEG_N-1];
+  int          leg_cases    = 0;
+
+  // Rising edges of both converter clocks
+  realtime hr_rise      = 0.0;
+  realtime hr_rise_prev = 0.0;
+  realtime lr_rise      = 0.0;
+  realtime lr_rise_prev = 0.0;
+
+  always @(posedge clk_hr) begin
+    hr_rise_prev = hr_rise;
+    hr_rise = $realtime;
+  end
+
+  always @(posedge clk_lr) begin
+    lr_rise_prev = lr_rise;
+    lr_rise = $realtime;
+  end
+
+  // The stream checker has no records for these beats, so they are kept
+  // here and judged by each step
+  always @(posedge clk_sys) begin
+    if (leg_watch && sys_rst_n === 1'b1) begin
+      if ($isunknown(m_axis_tvalid))
+        report("m_axis_tvalid is unknown");
+      else if (m_axis_tvalid && m_axis_tready === 1'b1) begin
+        if ($isunknown({m_axis_tdata, m_axis_tuser, m_axis_tlast}))
+          report($sformatf("unknown bits in beat %h/%b/%b", m_axis_tdata, m_axis_tuser,
+                           m_axis_tlast));
+        leg_beats.push_back({m_axis_tdata, m_axis_tuser, m_axis_tlast});
+      end
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Words on the new leg's clock
+  // --------------------------------------------------------------------------
+
+  bit leg_driving = 0;
+  bit leg_clock   = 0;
+  bit leg_alone   = 0;
+  int leg_marks   = 0;
+  int leg_words   = 0;
+
+  // The ports show neither leg's edges at the mux output, so until the
+  // restart is seen each word is valid only within a margin around its edge
+  // of the new clock, and every rising edge of the old clock sees adc_valid
+  // 0. The restart begins at the new leg's first edge, after the old leg has
+  // stopped, so from then on each word holds for a whole cycle.
+  function automatic real word_margin(input realtime edge_time, input real period);
+    realtime other;
+    real     other_period;
+    real     since;
+    real     distance;
+    if (leg_alone)
+      return period / 2.0;
+    other = leg_clock ? hr_rise : lr_rise;
+    other_period = leg_clock ? hr_rise - hr_rise_prev : lr_rise - lr_rise_prev;
+    since = edge_time - other;
+    since = since - other_period * $floor(since / other_period);
+    distance = since < other_period - since ? since : other_period - since;
+    return distance / 2.0 < LEG_MARGIN ? distance / 2.0 : LEG_MARGIN;
+  endfunction
+
+  task automatic new_leg_edge();
+    if (leg_clock)
+      @(posedge clk_lr);
+    else
+      @(posedge clk_hr);
+  endtask
+
+  task automatic drive_leg_words();
+    realtime edge_time;
+    real     period;
+    real     margin;
+    new_leg_edge();
+    edge_time = $realtime;
+    while (leg_driving) begin
+      period = leg_clock ? lr_rise - lr_rise_prev : hr_rise - hr_rise_prev;
+      edge_time += period;
+      margin = word_margin(edge_time, period);
+      if (margin < 0.002)
+        report($sformatf("no margin for the word at %0.3f ns, the clocks' edges meet",
+                         edge_time));
+      #(edge_time - margin - $realtime);
+      adc_data = {noise(), noise(), noise(), noise(), noise()[15:0]};
+      adc_valid = 1;
+      adc_trace_start = leg_marks > 0;
+      if (leg_marks > 0)
+        leg_marks--;
+      new_leg_edge();
+      edge_time = $realtime;
+      leg_words++;
+      #(margin);
+      if (!leg_alone) begin
+        adc_valid = 0;
+        adc_trace_start = 0;
+      end
+    end
+    adc_valid = 0;
+    adc_trace_start = 0;
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Judging
+  // --------------------------------------------------------------------------
+
+  function automatic string flags_text(input logic [3:0] user, input logic last);
+    return $sformatf("%b/%b", user, last);
+  endfunction
+
+  // The beats kept since the last step, against a cut beat when cut is set
+  // and then the first trace_bins bins of one trace. SEED follows the seed
+  // count of the interface specification (section 5.4), and Phi is checked
+  // against the theta that the beat carries.
+  function automatic void judge_leg(input string step, input bit rate, input bit cut,
+                                    input int trace_bins, input bit last);
+    string       expected;
+    string       seen;
+    int          position;
+    logic [31:0] phi;
+    expected = cut ? {flags_text({rate, 3'b100}, 1'b1), " "} : "";
+    for (int bin = 0; bin < trace_bins; bin++)
+      expected = {expected, flags_text({rate, 1'b0, bin >= leg_seeds, bin == 0},
+                                       last && bin == trace_bins - 1), " "};
+    seen = "";
+    foreach (leg_beats[index])
+      seen = {seen, flags_text(leg_beats[index].user, leg_beats[index].last), " "};
+    if (seen != expected) begin
+      report($sformatf("%s: beats %s, expected %s", step,
+                       seen.len() > 0 ? seen.substr(0, seen.len() - 2) : "none",
+                       expected.len() > 0 ? expected.substr(0, expected.len() - 2) : "none"));
+      leg_beats.delete();
+      return;
+    end
+
+    // Cut beat data and the phase of each bin
+    foreach (leg_beats[index]) begin
+      if (leg_beats[index].user[2]) begin
+        if (leg_beats[index].data !== 64'd0)
+          report($sformatf("%s: cut beat with tdata %h", step, leg_beats[index].data));
+        continue;
+      end
+      position = cut ? index - 1 : index;
+      if (position >= leg_seeds)
+        phi = {{16{leg_beats[index].data[15]}}, leg_beats[index].data[15:0]};
+      else
+        phi = u_stream.unwrapped(leg_phase[position], leg_beats[index].data[15:0]);
+      if (leg_beats[index].data[31:0] !== phi)
+        report($sformatf("%s: bin %0d phase %h, expected %h", step, position,
+                         leg_beats[index].data[31:0], phi));
+      leg_phase[position] = leg_beats[index].data[31:0];
+      if (leg_seeds < position + 1)
+        leg_seeds = position + 1;
+    end
+    leg_beats.delete();
+  endfunction
+
+  // End of the restart over the ring, as wait_restart finds it, with the
+  // converter words left to the leg driver
+  task automatic leg_restart_end(input string name, input bit rate);
+    logic [15:0] status;
+    realtime     began;
+    int          quiet;
+    began = $realtime;
+    status = '0;
+    while (!status[1] && $realtime - began < 40000.0)
+      ring_read(STATUS, status);
+    if (!status[1]) begin
+      report($sformatf("%s: no restart seen on STATUS.BUSY", name));
+      return;
+    end
+    leg_alone = 1;
+    quiet = 0;
+    while (quiet < 10 && $realtime - began < 100000.0) begin
+      ring_read(STATUS, status);
+      if (status[1] || status[0] !== rate)
+        quiet = 0;
+      else
+        quiet++;
+    end
+    if (quiet < 10)
+      report($sformatf("%s: restart did not settle, STATUS %h", name, status));
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Cases
+  // --------------------------------------------------------------------------
+
+  // A trace with bin 2 held on the running leg, then a switch to the other
+  // leg with a valid word at every edge of its clock, from before its first
+  // edge until after the next trace. When marked, the first LEG_MARKED of
+  // these words carry a trace start, the new leg's first word among them,
+  // and all fall inside the restart, which lasts over 128 sample cycles.
+  task automatic leg_start_case(input bit rate, input bit marked);
+    string name;
+    int    words;
+    leg_cases++;
+    name = $sformatf("leg start %0d (%s to %s", leg_cases, rate ? "hr" : "lr", rate ? "lr" : "hr");
+    if (marked)
+      name = {name, ", trace starts"};
+    name = {name, ")"};
+    if (verbose)
+      $display("%0.3f ns %s", $realtime, name);
+
+    // Bin 2 held
+    leg_beats.delete();
+    offer(1, 1, {noise(), noise(), noise(), noise(), noise()[15:0]});
+    repeat (LEG_HELD_WORDS - 1)
+      offer(1, 0, {noise(), noise(), noise(), noise(), noise()[15:0]});
+    offer(0, 0, '0);
+    #(LEG_BEAT_WAIT);
+    judge_leg({name, ", before the switch"}, !rate, 0, 2, 0);
+
+    // Switch with words on the new clock
+    leg_clock = rate;
+    leg_alone = 0;
+    leg_marks = marked ? LEG_MARKED : 0;
+    leg_driving = 1;
+    fork
+      drive_leg_words();
+    join_none
+    @(negedge clk_hr);
+    #(0.9 + 2.1 * leg_cases);
+    rate_sel = rate;
+    leg_restart_end(name, rate);
+    running_rate = rate;
+    source_period = rate ? 16.0 : hr_period;
+    judge_leg({name, ", switch to restart end"}, rate, 1, 0, 0);
+
+    // Next trace, well past sample D + G
+    leg_seeds = 0;
+    words = leg_words;
+    leg_marks = 1;
+    wait (leg_words >= words + LEG_TRACE_WORDS);
+    leg_driving = 0;
+    #(LEG_BEAT_WAIT);
+    judge_leg({name, ", next trace"}, rate, 0, LEG_N, 1);
+  endtask
+
+  task automatic leg_start_sequence();
+    u_stream.enabled = 0;
+    leg_watch = 1;
+    ring_write(K_HR, 16'(LEG_K));
+    ring_write(K_HR + 8'd1, 16'(LEG_K));
+    ring_write(G_HR, 16'(LEG_G));
+    ring_write(G_HR + 8'd1, 16'(LEG_G));
+    ring_write(D_HR, 16'(LEG_D));
+    ring_write(D_HR + 8'd1, 16'(LEG_D));
+    ring_write(N_BINS, 16'(LEG_N));
+
+    // The switch back to clk_hr loads them, or APPLY if the segments ended
+    // on clk_hr
+    if (rate_sel)
+      rate_sel = 0;
+    else
+      ring_write(CONTROL, 16'h0001);
+    wait_restart(0);
+    source_period = hr_period;
+
+    // Samples 0 to D + G - 1, so that the first trace start is on the first
+    // sample allowed
+    leg_seeds = 0;
+    repeat ((LEG_D + LEG_G) / 2)
+      offer(1, 0, {noise(), noise(), noise(), noise(), noise()[15:0]});
+
+    leg_start_case(1, 0);
+    leg_start_case(0, 0);
+    leg_start_case(1, 1);
+    leg_start_case(0, 1);
+    $display("LEG starts: %0d cases checked", leg_cases);
+    leg_watch = 0;
+  endtask
+
+  // ==========================================================================
   // Run
   // ==========================================================================
 
@@ -1245,6 +1546,8 @@
     release_first = test == "reset_sample";
     if (release_first)
       watchdog_us += RELEASE_WATCHDOG;
+    if (test == "clock_switch")
+      watchdog_us += LEG_WATCHDOG;
     rate_sel = segment_table[2][0];
     running_rate = rate_sel;
     loaded = 1;
@@ -1308,6 +1611,8 @@
     end
     if (test == "backpressure")
       saturate_dropped();
+    if (test == "clock_switch")
+      leg_start_sequence();
     $display("RESET ring: %0d releases checked at edges 1 to 3", ring_releases);
     if (ring_releases < 2)
       report($sformatf("%0d ring reset releases checked, expected at least 2", ring_releases));
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -290,6 +290,82 @@
 
   ERROR 4939.364 ns bench: sample release 0: trace start at edge 146 was taken, first allowed 147
 
+3.7 Leg start with a bin held
+-----------------------------
+
+A restart follows every start of a clock leg. It drops a bin held in the
+decimator and closes an open trace with a cut beat, and the converter
+input is ignored until it ends (interface specification, sections 3, 7
+and 9). Words are presented on the clock that the mux selects, so a word
+at the new leg's first edge is legal input, and it must not reach the
+stream. The run clock_switch ends with four leg starts that check this.
+The stream checker is off during them, because their beats have no case
+records, and the testbench judges the beats itself.
+
+The configuration is K 4, G 6, D 20 and N 4 at both rates, loaded by the
+switch to clk_hr that follows the segments. Before each switch a trace
+start is followed by six more valid words, 14 samples in all, so bins 0
+and 1 leave, bin 2 is held and bin 3 holds two samples. The first of
+these trace starts is on sample 26, the first allowed. adc_valid is then
+0 and rate_sel changes. From before the new leg's first edge, a valid
+word is presented at every rising edge of the new leg's clock, through
+the restart and after it. The ports do not show which leg drives the mux
+output, so until STATUS.BUSY reads 1 each word is valid only within 1 ns
+of its edge, or half the distance to the nearest rising edge of the old
+clock where that is less. The old leg's last edges then see adc_valid 0,
+and the new leg takes words from its first edge wherever that edge falls
+in the hand-over. A restart begins at the new leg's first edge, so once
+BUSY reads 1 the old leg has stopped and each word holds for a whole
+cycle. After STATUS has read BUSY 0 with the new RATE ten times, one word
+carries a trace start, well beyond sample D + G, and the words stop 12
+words later.
+
+The four cases are listed below.
+
+====  ========  ====================================================
+Case  Switch    Trace starts presented in the restart
+====  ========  ====================================================
+1     hr to lr  none
+2     lr to hr  none
+3     hr to lr  on the first 96 words, the new leg's first word among
+                them
+4     lr to hr  as in case 3
+====  ========  ====================================================
+
+The 96 words fall within the first 96 edges of the new leg, inside the 128
+sample cycles that every restart waits, so the design must ignore all of
+them. Each case judges the beats in the three steps below. A beat is
+written as tuser/tlast in binary, with tuser in the order RATE, CUT, SEED
+and FIRST.
+
+============================  ======================================  =============
+Step                          Beats required                          Case 1
+============================  ======================================  =============
+before the switch             bins 0 and 1, old RATE, no tlast        0011/0 0010/0
+switch to restart end         one cut beat with tdata 0 and the new   1100/1
+                              RATE
+next trace                    bins 0 to 3 with the new RATE, all      1011/0 1010/0
+                              seeded, tlast on bin 3                  1010/0 1010/1
+============================  ======================================  =============
+
+SEED follows the seed count as in section 3.2, so bins 0 and 1 before the
+switch are seeded in case 1 alone. Phi is checked against the theta of
+each beat. A word taken at the new leg's first edges completes bin 3, and
+the stream then carries bins 2 and 3 instead of the cut beat. A trace
+start taken there closes the trace with bin 2 and tlast. The restart's
+last edge is not seen at the ports, so with words running through the
+restart the sample at which the next trace start is first allowed is not
+pinned here. The segments of clock_switch check early trace starts after
+each restart with idle words through it. The sequence adds about 37 us
+of simulated time, and the run's watchdog grows by 100 us.
+
+``make eco3-bench-bad`` runs this testbench on the revision 1.2 RTL, which
+takes the words of the new leg's first five edges. It passes only when
+the second step of each case fails and nothing else does. A failure
+reads, for example::
+
+  ERROR 67864.900 ns bench: leg start 1 (hr to lr), switch to restart end: beats 0010/0 0010/1, expected 1100/1
+
 4 Runs
 ======
 
@@ -318,7 +394,8 @@
                the reset values
 clock_switch   hr to lr and back under traffic, a 14 ns rate_sel pulse under
                traffic and a 40 ns pulse while idle; early trace starts are
-               ignored after each restart
+               ignored after each restart; then four leg starts with a bin
+               held and words at the new leg's first edge (3.7)
 backpressure   K 4 and N 33, then K 8 and N 1, under seven stream ready
                patterns; cut and dropped traces, seeds of bins delivered
                later, DROPPED equal to the bins that never reached the
