// ============================================================================
// leg_power_up_tb.sv
// Mux leg state from power-up through the first reset
// ============================================================================

module leg_power_up_tb #(
  parameter int LANES = 2
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam real HR_HALF   = 11.111 / 2.0;
  localparam real LR_HALF   = 8.0;
  localparam real SYS_HALF  = 13.333 / 2.0;
  localparam real RING_HALF = 20.0;
  localparam real MIN_PHASE = 5.5;
  localparam real POLL      = 750.0;

  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] STATUS  = 8'h02;
  localparam logic [7:0] K_HR    = 8'h04;
  localparam logic [7:0] G_HR    = 8'h06;
  localparam logic [7:0] D_HR    = 8'h08;
  localparam logic [7:0] N_BINS  = 8'h0A;

  localparam int CONFIG_K = 4;
  localparam int CONFIG_G = 4;
  localparam int CONFIG_D = 16;
  localparam int CONFIG_N = 4;
  localparam int TRACES   = 2;

  // Run settings
  string scenario = "lr_stopped";
  real   limit    = 20000.0;

  int errors   = 0;
  int reported = 0;

  function automatic void report(input string text);
    errors++;
    if (reported < 40) begin
      reported++;
      $display("ERROR %0.3f ns: %s", $realtime, text);
    end
  endfunction

  function automatic logic [31:0] mix32(input logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB352D;
    value = value ^ (value >> 15);
    value = value * 32'h846CA68B;
    value = value ^ (value >> 16);
    return value;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk_hr   = 0;
  logic clk_lr   = 0;
  logic clk_sys  = 0;
  logic clk_ring = 0;

  // First edge of each clock, negative for a clock that stays low
  real hr_start   = -1.0;
  real lr_start   = -1.0;
  real sys_start  = -1.0;
  real ring_start = -1.0;
  bit  clocks_set = 0;

  // Edges counted from the start, so that rounding to 1 ps cannot drift
  task automatic drive_clock(ref logic clock, input real start, input real half);
    longint count = 0;
    if (start < 0.0)
      return;
    forever begin
      #(start + count * half - $realtime);
      clock = ~clock;
      count++;
    end
  endtask

  initial begin
    wait (clocks_set);
    fork
      drive_clock(clk_hr, hr_start, HR_HALF);
      drive_clock(clk_lr, lr_start, LR_HALF);
      drive_clock(clk_sys, sys_start, SYS_HALF);
      drive_clock(clk_ring, ring_start, RING_HALF);
    join
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         sample_rst_n;
  logic [143:0] adc_data        = '0;
  logic         adc_valid       = 0;
  logic         adc_trace_start = 0;
  logic         sys_rst_n;
  logic [63:0]  m_axis_tdata;
  logic [3:0]   m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         ring_rst_n;
  logic [15:0]  ring_in_data    = '0;
  logic         ring_in_valid   = 0;
  logic [15:0]  ring_out_data;
  logic         ring_out_valid;
  logic [7:0]   scan_out;

  // No parameters on a netlist
`ifndef DUT_PARAMETERS
  `define DUT_PARAMETERS #(.LANES(LANES))
`endif

  demod `DUT_PARAMETERS dut (
    .clk_hr          (clk_hr),
    .clk_lr          (clk_lr),
    .scan_clk        (1'b0),
    .rate_sel        (1'b0),
    .sample_rst_n    (sample_rst_n),
    .adc_data        (adc_data),
    .adc_valid       (adc_valid),
    .adc_trace_start (adc_trace_start),
    .clk_sys         (clk_sys),
    .sys_rst_n       (sys_rst_n),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (1'b1),
    .clk_ring        (clk_ring),
    .ring_rst_n      (ring_rst_n),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Probes and mux cells
  // ==========================================================================

  // RTL probes, unless the generated file of a netlist run set them on
  // cell pins
`ifndef PROBES_DEFINED
  `define PROBE_CLK_OUT        dut.u_clock_mux.clk_out
  `define PROBE_HR_ON          dut.u_clock_mux.hr_on
  `define PROBE_LR_ON          dut.u_clock_mux.lr_on
  `define PROBE_HR_GATE_ENABLE dut.u_clock_mux.u_hr_leg.gate_enable
  `define PROBE_LR_GATE_ENABLE dut.u_clock_mux.u_lr_leg.gate_enable
  `define PROBE_BUSY           dut.u_restart_control.busy
  `define PROBE_PORT_VALID     dut.u_input_stage.port_valid
  `define PROBE_PORT_HOLD      dut.u_input_stage.port_hold
`endif

  // The flat netlist keeps the hand-placed mux cells under escaped names.
  // A pin is always reached as "cell .PIN", with the space that ends an
  // escaped name.
`ifdef PROBES_DEFINED
  `define HR_SYNC_SECOND dut.\u_clock_mux.u_hr_leg.u_sync_second
  `define HR_ON          dut.\u_clock_mux.u_hr_leg.u_on
  `define LR_SYNC_SECOND dut.\u_clock_mux.u_lr_leg.u_sync_second
  `define LR_ON          dut.\u_clock_mux.u_lr_leg.u_on
  `define HR_LATCH       dut.\u_clock_mux.u_hr_leg.u_latch
  `define LR_LATCH       dut.\u_clock_mux.u_lr_leg.u_latch
  `define RUN_FIRST      dut.\u_clock_mux.u_run_first
  `define RUN_SECOND     dut.\u_clock_mux.u_run_second
`else
  `define HR_SYNC_SECOND dut.u_clock_mux.u_hr_leg.u_sync_second
  `define HR_ON          dut.u_clock_mux.u_hr_leg.u_on
  `define LR_SYNC_SECOND dut.u_clock_mux.u_lr_leg.u_sync_second
  `define LR_ON          dut.u_clock_mux.u_lr_leg.u_on
  `define HR_LATCH       dut.u_clock_mux.u_hr_leg.u_latch
  `define LR_LATCH       dut.u_clock_mux.u_lr_leg.u_latch
  `define RUN_FIRST      dut.u_clock_mux.u_run_first
  `define RUN_SECOND     dut.u_clock_mux.u_run_second
`endif

  wire clk_sample = `PROBE_CLK_OUT;
  wire hr_on      = `PROBE_HR_ON;
  wire lr_on      = `PROBE_LR_ON;
  wire hr_gate    = `PROBE_HR_GATE_ENABLE;
  wire lr_gate    = `PROBE_LR_GATE_ENABLE;
  wire busy       = `PROBE_BUSY;
  wire port_valid = `PROBE_PORT_VALID;
  wire port_hold  = `PROBE_PORT_HOLD;

  // ==========================================================================
  // Power-up state of the legs
  // ==========================================================================

  // The state of a kit flop lies inside its primitive, so it is loaded
  // through the pins: reset off, D held, one falling edge on CLK_N. The
  // simulator joins a cell pin to the net it sits on, so the forces reach
  // every cell on those nets, and the edge clocks the whole leg or clk_hr
  // group once at power-up, with unknown inputs everywhere else.
  `define STATE_HOLD(cell, value) \
    force cell .RESET_B = 1'b1; \
    force cell .D = value; \
    force cell .CLK_N = 1'b1;
  `define STATE_EDGE(cell) \
    force cell .CLK_N = 1'b0;
  `define STATE_FREE(cell) \
    release cell .RESET_B; \
    release cell .D; \
    release cell .CLK_N;

  // An enable latch is loaded the same way: D held, GATE_N high with the
  // flops' CLK_N and low from their edge to the release. The gate is left
  // open until the release, because on the RTL it shares the leg clock net
  // with the flops, and closing it over a low clock would give them a
  // falling edge with free inputs. The leg clock then closes the latch or
  // keeps it open on u_on, which holds the same value. RESET_B of a dlrtn
  // latch shares the flops' forced net and is left alone, so that a dlxtn
  // latch loads the same way.
  `define LATCH_HOLD(cell, value) \
    force cell .D = value; \
    force cell .GATE_N = 1'b1;
  `define LATCH_OPEN(cell) \
    force cell .GATE_N = 1'b0;
  `define LATCH_FREE(cell) \
    release cell .D; \
    release cell .GATE_N;

  logic hr_state  = 0;
  logic lr_state  = 1;
  bit   set_run   = 0;
  bit   set_latch = 0;

  function automatic string state_text();
    string text;
    if (set_latch)
      text = $sformatf("hr leg sync_second %b on %b latch %b, lr leg sync_second %b on %b latch %b",
                       `HR_SYNC_SECOND .Q, `HR_ON .Q, `HR_LATCH .Q, `LR_SYNC_SECOND .Q, `LR_ON .Q, `LR_LATCH .Q);
    else
      text = $sformatf("hr leg sync_second %b on %b, lr leg sync_second %b on %b", `HR_SYNC_SECOND .Q,
                       `HR_ON .Q, `LR_SYNC_SECOND .Q, `LR_ON .Q);
    if (set_run)
      text = $sformatf("%s, run %b %b", text, `RUN_FIRST .Q, `RUN_SECOND .Q);
    return text;
  endfunction

  function automatic bit state_as_set();
    return `HR_SYNC_SECOND .Q === hr_state && `HR_ON .Q === hr_state
        && `LR_SYNC_SECOND .Q === lr_state && `LR_ON .Q === lr_state
        && (!set_run || (`RUN_FIRST .Q === 1'b1 && `RUN_SECOND .Q === 1'b1))
        && (!set_latch || (`HR_LATCH .Q === hr_state && `LR_LATCH .Q === lr_state));
  endfunction

  // The edge at 0.2 ns leaves a netlist flop its unit delay before the
  // forces go at 1.5 ns. clk_hr stays low until 2.0 ns at least, and so
  // does clk_lr unless it rests high.
  task automatic set_power_up(input bit check_free);
    #0.1;
    `STATE_HOLD(`HR_SYNC_SECOND, hr_state)
    `STATE_HOLD(`HR_ON, hr_state)
    `STATE_HOLD(`LR_SYNC_SECOND, lr_state)
    `STATE_HOLD(`LR_ON, lr_state)
    if (set_run) begin
      `STATE_HOLD(`RUN_FIRST, 1'b1)
      `STATE_HOLD(`RUN_SECOND, 1'b1)
    end
    if (set_latch) begin
      `LATCH_HOLD(`HR_LATCH, hr_state)
      `LATCH_HOLD(`LR_LATCH, lr_state)
    end

    #0.1;
    `STATE_EDGE(`HR_SYNC_SECOND)
    `STATE_EDGE(`HR_ON)
    `STATE_EDGE(`LR_SYNC_SECOND)
    `STATE_EDGE(`LR_ON)
    if (set_run) begin
      `STATE_EDGE(`RUN_FIRST)
      `STATE_EDGE(`RUN_SECOND)
    end
    if (set_latch) begin
      `LATCH_OPEN(`HR_LATCH)
      `LATCH_OPEN(`LR_LATCH)
    end

    #1.2;
    $display("RUN %0.3f ns: held, %s", $realtime, state_text());
    if (!state_as_set())
      report("power-up state not loaded while held");

    #0.1;
    `STATE_FREE(`HR_SYNC_SECOND)
    `STATE_FREE(`HR_ON)
    `STATE_FREE(`LR_SYNC_SECOND)
    `STATE_FREE(`LR_ON)
    if (set_run) begin
      `STATE_FREE(`RUN_FIRST)
      `STATE_FREE(`RUN_SECOND)
    end
    if (set_latch) begin
      `LATCH_FREE(`HR_LATCH)
      `LATCH_FREE(`LR_LATCH)
    end

    #0.1;
    $display("RUN %0.3f ns: released, %s, clk_hr %b clk_lr %b at the pins", $realtime, state_text(),
             `HR_ON .CLK_N, `LR_ON .CLK_N);
    if (check_free && !state_as_set())
      report("power-up state lost at the release of the forces");
  endtask

  // ==========================================================================
  // Mux and legs
  // ==========================================================================

  bit      watch_mux     = 0;
  bit      released      = 0;
  realtime released_at   = 0;
  realtime last_change   = 0;
  realtime shortest_high = 1.0e9;
  realtime shortest_low  = 1.0e9;
  int      phases        = 0;
  int      sample_edges  = 0;
  realtime hr_on_at      = -1.0;
  realtime lr_off_at     = -1.0;
  int      words_taken   = 0;
  bit      watch_gates   = 0;

  always @(clk_sample) begin
    realtime width;
    width = $realtime - last_change;
    if (watch_mux) begin
      if ($isunknown(clk_sample))
        report("sample clock is unknown");
      else begin
        phases++;
        if (!clk_sample && width < shortest_high)
          shortest_high = width;
        if (clk_sample && width < shortest_low)
          shortest_low = width;
        if (width < MIN_PHASE)
          report($sformatf("sample clock %s phase of %0.3f ns, from %0.3f ns", clk_sample ? "low" : "high",
                           width, last_change));
      end
    end
    last_change = $realtime;
  end

  always @(posedge clk_sample) begin
    if (released)
      sample_edges++;
  end

  // Level check, so that legs already on together when the watch starts
  // count as well
  always @(hr_on or lr_on or watch_mux) begin
    if (watch_mux && hr_on === 1'b1 && lr_on === 1'b1)
      report("both clock legs on");
    if (released && hr_on === 1'b1 && hr_on_at < 0.0)
      hr_on_at = $realtime;
    if (watch_mux && lr_on === 1'b0 && lr_off_at < 0.0)
      lr_off_at = $realtime;
  end

  // Both gate enables on. A leg cleared in its flops but left on at its
  // latch shows in neither hr_on nor lr_on.
  always @(hr_gate or lr_gate or watch_mux) begin
    if (watch_gates && watch_mux && hr_gate === 1'b1 && lr_gate === 1'b1)
      report("both gate enables on");
  end

  always @(negedge clk_sample) begin
    if (released && port_valid === 1'b1 && port_hold === 1'b0)
      words_taken++;
  end

  // ==========================================================================
  // Converter traffic
  // ==========================================================================

  bit          traffic     = 0;
  int          trace_words = CONFIG_N * CONFIG_K / LANES;
  int          since_start = 0;
  logic [31:0] words       = 0;

  // A valid word at every falling edge of clk_hr, which the converter
  // drives whether the mux runs or not
  always @(negedge clk_hr) begin
    if (traffic) begin
      adc_valid = 1;
      adc_trace_start = since_start == 0;
      since_start = since_start + 1 == trace_words ? 0 : since_start + 1;
      for (int part = 0; part < 4; part++)
        adc_data[32*part +: 32] = mix32(words * 5 + part);
      adc_data[143:128] = 16'(mix32(words * 5 + 4));
      words++;
    end else begin
      adc_valid = 0;
      adc_trace_start = 0;
    end
  end

  // ==========================================================================
  // Stream
  // ==========================================================================

  bit      watch_stream  = 0;
  bit      ended         = 0;
  int      beats         = 0;
  int      traces        = 0;
  int      traces_after  = 0;
  bit      tvalid_known  = 1;

  // With m_axis_tready tied high, each beat seen at a falling edge of
  // clk_sys leaves at the rising edge after it
  always @(negedge clk_sys) begin
    if (watch_stream) begin
      if ($isunknown(m_axis_tvalid)) begin
        if (tvalid_known)
          report("m_axis_tvalid is unknown");
        tvalid_known = 0;
      end else begin
        tvalid_known = 1;
        if (m_axis_tvalid) begin
          if ($isunknown({m_axis_tdata, m_axis_tuser, m_axis_tlast}))
            report($sformatf("unknown bits in a beat: %h %b %b", m_axis_tdata, m_axis_tuser, m_axis_tlast));
          beats++;
          if (m_axis_tlast === 1'b1) begin
            traces++;
            if (ended)
              traces_after++;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Register ring
  // ==========================================================================

  task automatic ring_send(input logic [15:0] word, input bit valid = 1);
    @(negedge clk_ring);
    ring_in_data = word;
    ring_in_valid = valid;
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] value);
    ring_send({2'b01, 6'd1, address});
    ring_send(value);
    ring_send(16'h0000, 0);
  endtask

  // Reply in the data word's slot
  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    ring_send({2'b00, 6'd1, address});
    ring_send(16'h0000);
    ring_send(16'h0000, 0);
    if (ring_out_valid !== 1'b1)
      report($sformatf("no reply to a read of register %h", address));
    value = ring_out_data;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    realtime     asserted_at;
    realtime     apply_at;
    realtime     ended_at;
    realtime     poll_at;
    realtime     run_until;
    logic [15:0] control;
    logic [15:0] status;
    logic [15:0] shown_control;
    logic [15:0] shown_status;
    bit          late;
    bit          high;
    bit          done;
    string       summary;

    // The design's assertions see the forced power-up state and unknown
    // resets, and are switched on once the legs have a known state
    $assertoff(0);
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("limit_ns=%f", limit));
    late = scenario == "late_clocks";
    high = scenario == "lr_high";
    if (scenario != "lr_stopped" && !late && !high) begin
      $display("ERROR unknown scenario %s", scenario);
      $display("OWN FAIL");
      $finish;
    end

    // Scenario settings
    if (late) begin
      sample_rst_n = 0;
      sys_rst_n = 0;
      ring_rst_n = 0;
      hr_state = 1;
      lr_state = 1;
      set_run = 0;
      hr_start = 1000.0;
      sys_start = 1001.7;
      ring_start = 1003.3;
      lr_start = 4000.0;
      asserted_at = 0.0;
      run_until = lr_start + 2000.0;
    end else begin
      sample_rst_n = 1;
      sys_rst_n = 1;
      ring_rst_n = 1;
      hr_state = 0;
      lr_state = 1;
      set_run = 1;
      set_latch = high;
      watch_gates = high;
      if (high)
        clk_lr = 1;
      hr_start = 2.0;
      sys_start = 1.7;
      ring_start = 3.3;
      asserted_at = 2000.0;
      run_until = 0.0;
    end
    clocks_set = 1;
    $display("RUN leg-power-up %s: LANES %0d, K %0d G %0d D %0d N %0d, %0d words a trace", scenario, LANES,
             CONFIG_K, CONFIG_G, CONFIG_D, CONFIG_N, trace_words);

    set_power_up(!late);
    watch_mux = late;

    // Resets. Before the first reset the first stage of the hr leg holds
    // its unknown power-up value, which can reach the mux output for one
    // cycle, so the mux is watched from the assertion.
    if (!late) begin
      #(asserted_at - $realtime);
      sample_rst_n = 0;
      sys_rst_n = 0;
      ring_rst_n = 0;
      watch_mux = 1;
      if (set_latch)
        $display("RUN %0.3f ns: resets asserted, hr_on %b, lr_on %b, latches hr %b lr %b, clk_lr %b at the lr latch",
                 $realtime, hr_on, lr_on, hr_gate, lr_gate, `LR_LATCH .GATE_N);
      else
        $display("RUN %0.3f ns: resets asserted, hr_on %b, lr_on %b", $realtime, hr_on, lr_on);
      if (hr_on !== 1'b0 || lr_on !== 1'b1)
        report("leg state at the reset assertion is not the one set at power-up");
      if (set_latch && (hr_gate !== hr_state || lr_gate !== lr_state))
        report("latch state at the reset assertion is not the one set at power-up");
      if (high && `LR_LATCH .GATE_N !== 1'b1)
        report("clk_lr is not high at the lr latch at the reset assertion");
      #0.1;
      $asserton(0);
    end
    #(asserted_at + 500.0 - $realtime);
    sample_rst_n = 1;
    released = 1;
    released_at = $realtime;
    traffic = 1;
    #1.0;
    if (late)
      $asserton(0);
    summary = lr_off_at < 0.0 ? "not yet" : $sformatf("%0.3f ns after the assertion", lr_off_at - asserted_at);
    summary = $sformatf("RUN %0.3f ns: sample reset released, hr_on %b, lr_on %b, lr leg off %s", $realtime, hr_on,
                        lr_on, summary);
    if (set_latch)
      summary = $sformatf("%s, latches hr %b lr %b", summary, hr_gate, lr_gate);
    $display("%s", summary);
    #(released_at + 100.0 - $realtime);
    ring_rst_n = 1;
    #100.0;
    sys_rst_n = 1;
    watch_stream = 1;

    // Configuration and APPLY
    repeat (4)
      ring_send(16'h0000, 0);
    ring_write(K_HR, 16'(CONFIG_K));
    ring_write(G_HR, 16'(CONFIG_G));
    ring_write(D_HR, 16'(CONFIG_D));
    ring_write(N_BINS, 16'(CONFIG_N));
    ring_write(CONTROL, 16'h0001);
    apply_at = $realtime;
    $display("RUN %0.3f ns: APPLY written, %0d sample clock edges since the release", $realtime, sample_edges);

    // Restart end and stream over the ring
    done = 0;
    ended_at = -1.0;
    shown_control = 16'hFFFF;
    shown_status = 16'hFFFF;
    while (!done && $realtime - apply_at < limit) begin
      poll_at = $realtime;
      ring_read(CONTROL, control);
      ring_read(STATUS, status);
      if (control !== shown_control || status !== shown_status)
        $display("POLL %0.3f ns: STATUS %h, CONTROL %h", $realtime, status, control);
      shown_control = control;
      shown_status = status;
      if (!ended && control === 16'h0000 && status[1] === 1'b0) begin
        if (busy !== 1'b0)
          report("STATUS.BUSY reads 0 while the restart runs");
        ended = 1;
        ended_at = $realtime;
      end
      done = ended && traces_after >= TRACES && hr_on_at >= 0.0 && $realtime >= run_until;
      if (!done && poll_at + POLL > $realtime)
        #(poll_at + POLL - $realtime);
    end

    // Verdict
    if (!ended) begin
      summary = $sformatf("restart not ended %0.1f us after APPLY: STATUS %h, CONTROL %h,", limit / 1000.0, status,
                          control);
      report($sformatf("%s %0d sample clock edges, hr_on %b, lr_on %b, %0d words taken, %0d beats", summary,
                       sample_edges, hr_on, lr_on, words_taken, beats));
    end else begin
      if (hr_on_at < 0.0)
        report("restart ended, but the hr leg never started after the release");
      if (traces_after < TRACES)
        report($sformatf("%0d of %0d traces on the stream %0.1f us after APPLY, %0d beats in all", traces_after,
                         TRACES, limit / 1000.0, beats));
      if (status[0] !== 1'b0)
        report($sformatf("STATUS.RATE is %b after the restart", status[0]));
    end
    if (ended && (hr_on !== 1'b1 || lr_on !== 1'b0))
      report($sformatf("legs at the end: hr_on %b, lr_on %b", hr_on, lr_on));
    if (late && hr_on_at > lr_start)
      report($sformatf("hr leg on only at %0.3f ns, after clk_lr started at %0.3f ns", hr_on_at, lr_start));
    if (late && $realtime < run_until)
      report("run ended before clk_lr had run for 2 us");

    #200.0;
    summary = $sformatf("RUN leg-power-up %s:", scenario);
    if (hr_on_at < 0.0)
      summary = {summary, " hr leg never on,"};
    else
      summary = $sformatf("%s hr leg on %0.3f ns after the release,", summary, hr_on_at - released_at);
    if (!ended)
      summary = {summary, " restart not ended,"};
    else
      summary = $sformatf("%s restart end read %0.3f us after APPLY,", summary, (ended_at - apply_at) / 1000.0);
    summary = $sformatf("%s %0d words taken, %0d beats in %0d traces,", summary, words_taken, beats, traces);
    if (phases == 0)
      summary = {summary, " no mux phases,"};
    else
      summary = $sformatf("%s %0d mux phases, shortest high %0.3f low %0.3f ns,", summary, phases, shortest_high,
                          shortest_low);
    $display("%s %0.1f us", summary, $realtime / 1000.0);
    if (errors == 0)
      $display("OWN PASS");
    else
      $display("OWN FAIL");
    $finish;
  end

  initial begin
    #200us;
    report("watchdog expired");
    $display("OWN FAIL");
    $finish;
  end

endmodule

// ============================================================================
// One-lane build
// ============================================================================

module leg_power_up_lanes1_tb;

  leg_power_up_tb #(.LANES(1)) bench ();

endmodule
