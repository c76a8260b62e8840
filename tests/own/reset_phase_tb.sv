// ============================================================================
// reset_phase_tb.sv
// Mux output phases under a late sample reset
// ============================================================================

module reset_phase_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real HR_HALF   = 11.111 / 2.0;
  localparam real LR_HALF   = 8.0;
  localparam real SYS_HALF  = 13.333 / 2.0;
  localparam real RING_HALF = 20.0;
  localparam real MIN_PHASE = 5.5;

  localparam logic [7:0] K_HR   = 8'h04;
  localparam logic [7:0] G_HR   = 8'h06;
  localparam logic [7:0] D_HR   = 8'h08;
  localparam logic [7:0] N_BINS = 8'h0A;

  // Run settings
  string mode   = "hr";
  real   window = 2.0;
  real   step   = 0.01;
  real   hold   = 40.0;
  real   quiet  = 1.5;
  int    resume = 16;

  int errors   = 0;
  int reported = 0;

  function automatic void report(input string text);
    errors++;
    if (reported < 40) begin
      reported++;
      $display("ERROR %0.3f ns: %s", $realtime, text);
    end
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk_hr   = 0;
  logic clk_lr   = 0;
  logic clk_sys  = 0;
  logic clk_ring = 0;
  logic scan_clk = 0;

  // Fixed offsets, so that every run sees the same pair of edges
  real hr_offset = 3.217;
  real lr_offset = 9.602;

  // Each edge is placed from the offset, so that rounding to the time
  // precision does not add up over a run
  initial begin
    longint count = 0;
    forever begin
      #(hr_offset + count * HR_HALF - $realtime);
      clk_hr = ~clk_hr;
      count++;
    end
  end

  initial begin
    longint count = 0;
    forever begin
      #(lr_offset + count * LR_HALF - $realtime);
      clk_lr = ~clk_lr;
      count++;
    end
  end

  initial begin
    #2.9;
    forever #(SYS_HALF) clk_sys = ~clk_sys;
  end

  initial begin
    #5.3;
    forever #(RING_HALF) clk_ring = ~clk_ring;
  end

  initial begin
    #7.1;
    forever #20.0 scan_clk = ~scan_clk;
  end

  // Edges at the ports. Both clocks start low at 0 and toggle first at
  // their offset, so rising edges lie at offset + 2k half periods.
  function automatic real next_rise(input real offset, input real half, input real after);
    longint count;
    count = longint'($ceil((after - offset) / (2.0 * half)));
    return offset + count * 2.0 * half;
  endfunction

  function automatic real edge_distance(input real offset, input real half, input real at);
    real phase;
    phase = (at - offset) / half;
    phase = phase - $floor(phase);
    return half * (phase < 0.5 ? phase : 1.0 - phase);
  endfunction

  // Release away from every edge of both converter clocks, so that the
  // release itself raises no recovery or removal check
  function automatic real quiet_time(input real after);
    real at;
    at = after;
    while (edge_distance(hr_offset, HR_HALF, at) < quiet || edge_distance(lr_offset, LR_HALF, at) < quiet)
      at += 0.05;
    return at;
  endfunction

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         rate_sel        = 0;
  logic         sample_rst_n    = 1;
  logic [143:0] adc_data        = '0;
  logic         adc_valid       = 0;
  logic         adc_trace_start = 0;
  logic         sys_rst_n       = 1;
  logic [63:0]  m_axis_tdata;
  logic [3:0]   m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         ring_rst_n      = 1;
  logic [15:0]  ring_in_data    = '0;
  logic         ring_in_valid   = 0;
  logic [15:0]  ring_out_data;
  logic         ring_out_valid;
  logic [7:0]   scan_out;

`ifndef DUT_PARAMETERS
  `define DUT_PARAMETERS #(.LANES(2))
`endif

  demod `DUT_PARAMETERS dut (
    .clk_hr          (clk_hr),
    .clk_lr          (clk_lr),
    .scan_clk        (scan_clk),
    .rate_sel        (rate_sel),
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
  // Probes
  // ==========================================================================

  // A netlist run reads the generated probe file ahead of this one, with
  // each probe on a cell pin
`ifndef PROBES_DEFINED
  `define PROBE_CLK_OUT        dut.u_clock_mux.clk_out
  `define PROBE_HR_ON          dut.u_clock_mux.hr_on
  `define PROBE_LR_ON          dut.u_clock_mux.lr_on
  `define PROBE_HR_GATE_ENABLE dut.u_clock_mux.u_hr_leg.gate_enable
  `define PROBE_LR_GATE_ENABLE dut.u_clock_mux.u_lr_leg.gate_enable
  `define PROBE_BUSY           dut.u_restart_control.busy
`endif

  wire clk_sample     = `PROBE_CLK_OUT;
  wire hr_on          = `PROBE_HR_ON;
  wire lr_on          = `PROBE_LR_ON;
  wire hr_gate_enable = `PROBE_HR_GATE_ENABLE;
  wire lr_gate_enable = `PROBE_LR_GATE_ENABLE;
  wire busy           = `PROBE_BUSY;

  bit  lr_mode     = 0;
  wire leg_on      = lr_mode ? lr_on : hr_on;
  wire gate_enable = lr_mode ? lr_gate_enable : hr_gate_enable;

  // ==========================================================================
  // Converter traffic
  // ==========================================================================

  function automatic logic [31:0] mix32(input logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB352D;
    value = value ^ (value >> 15);
    value = value * 32'h846CA68B;
    value = value ^ (value >> 16);
    return value;
  endfunction

  bit          traffic     = 0;
  int          trace_words = 64;
  int          since_start = 0;
  logic [31:0] words       = 0;

  // A valid word at every falling edge of the sample clock
  always @(negedge clk_sample) begin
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

  // ==========================================================================
  // Mux output phases
  // ==========================================================================

  // Every phase at the output counts, the cut one before the clock stops
  // and the first after the leg restarts included. Each is charged to the
  // offset of the latest assertion.
  bit      watch_mux     = 0;
  realtime last_change   = 0;
  int      phases        = 0;
  int      short_phases  = 0;
  int      current       = -1;
  real     current_offset;
  realtime shortest_high = 1.0e9;
  realtime shortest_low  = 1.0e9;
  real     high_offset;
  real     low_offset;
  realtime step_high;
  realtime step_low;

  function automatic string offset_text(input int index, input real offset);
    return index < 0 ? "before the first assertion" : $sformatf("at offset %0.3f ns", offset);
  endfunction

  always @(clk_sample) begin
    realtime width;
    width = $realtime - last_change;
    if (watch_mux) begin
      if ($isunknown(clk_sample))
        report($sformatf("sample clock unknown %s", offset_text(current, current_offset)));
      else begin
        phases++;
        if (!clk_sample) begin
          if (width < step_high)
            step_high = width;
          if (width < shortest_high) begin
            shortest_high = width;
            high_offset = current_offset;
          end
        end else begin
          if (width < step_low)
            step_low = width;
          if (width < shortest_low) begin
            shortest_low = width;
            low_offset = current_offset;
          end
        end
        if (width < MIN_PHASE) begin
          short_phases++;
          report($sformatf("sample clock %s phase of %0.3f ns from %0.3f ns, %s", clk_sample ? "low" : "high",
                           width, last_change, offset_text(current, current_offset)));
        end
      end
    end
    last_change = $realtime;
  end

  // Leg state and enable latch after each assertion
  realtime asserted_at;
  realtime leg_off_at;
  realtime enable_off_at;

  always @(negedge leg_on) begin
    if (!sample_rst_n)
      leg_off_at = $realtime;
  end

  always @(negedge gate_enable) begin
    if (!sample_rst_n)
      enable_off_at = $realtime;
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  bit stuck = 0;

  // Running leg on and the restart ended, then a few words taken
  task automatic restart_leg(input string what);
    fork
      begin
        wait (leg_on === 1'b1);
        wait (busy === 1'b0);
        repeat (resume)
          @(posedge clk_sample);
      end
      begin
        #20000.0;
        report($sformatf("leg or restart not back 20 us after %s (leg %b, busy %b)", what, leg_on, busy));
        stuck = 1;
      end
    join_any
    disable fork;
  endtask

  initial begin
    int  offsets;
    real running_half;
    real running_offset;
    real rise;
    real offset;
    string summary;
    void'($value$plusargs("mode=%s", mode));
    void'($value$plusargs("window_ns=%f", window));
    void'($value$plusargs("step_ns=%f", step));
    void'($value$plusargs("hold_ns=%f", hold));
    if (mode != "hr" && mode != "lr") begin
      $display("ERROR unknown mode %s", mode);
      $display("OWN FAIL");
      $finish;
    end
    lr_mode = mode == "lr";
    rate_sel = lr_mode;
    running_half = mode == "lr" ? LR_HALF : HR_HALF;
    running_offset = mode == "lr" ? lr_offset : hr_offset;
    trace_words = 16 * (mode == "lr" ? 6 : 8) / 2;
    offsets = int'($floor(window / step + 0.5)) + 1;
    $display("RUN mode %s: %0d offsets from 0 to %0.3f ns in steps of %0.3f ns, reset held %0.1f ns", mode,
             offsets, window, step, hold);

    // Resets and configuration
    #0.5;
    sample_rst_n = 0;
    sys_rst_n = 0;
    ring_rst_n = 0;
    #200.0;
    ring_rst_n = 1;
    sys_rst_n = 1;
    repeat (4)
      ring_send(16'h0000, 0);
    ring_write(K_HR, 16'd8);
    ring_write(K_HR + 8'd1, 16'd6);
    ring_write(G_HR, 16'd64);
    ring_write(G_HR + 8'd1, 16'd44);
    ring_write(D_HR, 16'd64);
    ring_write(D_HR + 8'd1, 16'd44);
    ring_write(N_BINS, 16'd16);
    last_change = $realtime;
    step_high = 1.0e9;
    step_low = 1.0e9;
    watch_mux = 1;
    $display("WATCH from %0.3f ns", $realtime);
    traffic = 1;
    #(quiet_time($realtime + 50.0) - $realtime);
    sample_rst_n = 1;
    restart_leg("the first release");

    // One assertion per offset, from the rising edge backwards
    for (int index = 0; index < offsets && !stuck; index++) begin
      offset = index * step;
      rise = next_rise(running_offset, running_half, $realtime + 20.0);
      #(rise - offset - $realtime);
      sample_rst_n = 0;
      asserted_at = $realtime;
      leg_off_at = -1.0;
      enable_off_at = -1.0;
      current = index;
      current_offset = offset;
      step_high = 1.0e9;
      step_low = 1.0e9;
      #(quiet_time($realtime + hold) - $realtime);
      sample_rst_n = 1;
      restart_leg($sformatf("offset %0.3f ns", offset));
      $display("STEP %0.3f ns: rise %0.3f ns, leg off %0.3f, enable off %0.3f ns after the assertion, high %0.3f low %0.3f ns",
               offset, rise, leg_off_at < 0 ? -1.0 : leg_off_at - asserted_at,
               enable_off_at < 0 ? -1.0 : enable_off_at - asserted_at, step_high, step_low);
      if (leg_off_at < 0)
        report($sformatf("running leg did not turn off at offset %0.3f ns", offset));
    end

    traffic = 0;
    #200.0;
    if (current != offsets - 1 || phases == 0)
      report($sformatf("%0d of %0d offsets run, %0d phases", current + 1, offsets, phases));
    summary = $sformatf("%0d offsets 0 to %0.3f ns, shortest high %0.3f ns at offset %0.3f ns,", current + 1, window,
                        shortest_high, high_offset);
    summary = $sformatf("%s shortest low %0.3f ns at offset %0.3f ns, %0d phases, %0d under %0.1f ns,", summary,
                        shortest_low, low_offset, phases, short_phases, MIN_PHASE);
    $display("RESET PHASE mode %s: %s %0d other errors, %0.1f us ... %s", mode, summary, errors - short_phases,
             $realtime / 1000.0, errors == 0 ? "PASS" : "FAIL");
    if (errors == 0)
      $display("OWN PASS");
    else
      $display("OWN FAIL");
    $finish;
  end

  initial begin
    #5ms;
    report("watchdog expired");
    $display("OWN FAIL");
    $finish;
  end

endmodule
