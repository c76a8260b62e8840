// ============================================================================
// traffic_tb.sv
// Converter traffic under clock switches, with stream log
// ============================================================================

module traffic_tb #(
  parameter int LANES = 2
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam real HR_HALF   = 11.111 / 2.0;
  localparam real LR_HALF   = 8.0;
  localparam real SYS_HALF  = 13.333 / 2.0;
  localparam real RING_HALF = 20.0;
  localparam real MIN_PHASE = 5.5;

  // Rise and fall through the timed mux differ, so a netlist run widens
  // the longest phase allowed without a leg start (+phase_margin_ns)
  real phase_margin = 0.01;

  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] STATUS  = 8'h02;
  localparam logic [7:0] K_HR    = 8'h04;
  localparam logic [7:0] G_HR    = 8'h06;
  localparam logic [7:0] D_HR    = 8'h08;
  localparam logic [7:0] N_BINS  = 8'h0A;

  string       test     = "clock_switch";
  string       log_path = "traffic.log";
  int          log_file;
  int unsigned seed     = 1;
  int          errors   = 0;

  function automatic void report(input string text);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, text);
    if (errors >= 20) begin
      $display("OWN FAIL");
      $finish;
    end
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  function automatic logic [31:0] mix32(input logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB352D;
    value = value ^ (value >> 15);
    value = value * 32'h846CA68B;
    value = value ^ (value >> 16);
    return value;
  endfunction

  int unsigned draws = 0;

  function automatic logic [31:0] draw();
    draws++;
    return mix32(seed * 32'h2545F491 + draws);
  endfunction

  function automatic real uniform(input real low, input real high);
    return low + (high - low) * (real'(draw()) / 4294967296.0);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk_hr   = 0;
  logic clk_lr   = 0;
  logic clk_sys  = 0;
  logic clk_ring = 0;
  logic scan_clk = 0;
  real  hr_offset;
  real  lr_offset;
  bit   clocks_set = 0;

  // Each edge is placed from the offset, so that rounding to the time
  // precision does not add up over a run
  initial begin
    longint count = 0;
    wait (clocks_set);
    forever begin
      #(hr_offset + count * HR_HALF - $realtime);
      clk_hr = ~clk_hr;
      count++;
    end
  end

  initial begin
    longint count = 0;
    wait (clocks_set);
    forever begin
      #(lr_offset + count * LR_HALF - $realtime);
      clk_lr = ~clk_lr;
      count++;
    end
  end

  initial begin
    longint count = 0;
    real    offset;
    wait (clocks_set);
    offset = 1.5 + uniform(0.0, 2.0 * SYS_HALF);
    forever begin
      #(offset + count * SYS_HALF - $realtime);
      clk_sys = ~clk_sys;
      count++;
    end
  end

  initial begin
    wait (clocks_set);
    #(1.5 + uniform(0.0, 2.0 * RING_HALF));
    forever #(RING_HALF) clk_ring = ~clk_ring;
  end

  initial begin
    #7.1;
    forever #20.0 scan_clk = ~scan_clk;
  end

  // Converter clock falling edges
  function automatic real next_hr_fall(input real after);
    longint count;
    count = longint'($ceil((after - hr_offset - HR_HALF) / (2.0 * HR_HALF)));
    return hr_offset + HR_HALF + count * 2.0 * HR_HALF;
  endfunction

  function automatic real next_lr_fall(input real after);
    longint count;
    count = longint'($ceil((after - lr_offset - LR_HALF) / (2.0 * LR_HALF)));
    return lr_offset + LR_HALF + count * 2.0 * LR_HALF;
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
  logic         m_axis_tready   = 1;
  logic         ring_rst_n      = 1;
  logic [15:0]  ring_in_data    = '0;
  logic         ring_in_valid   = 0;
  logic [15:0]  ring_out_data;
  logic         ring_out_valid;
  logic [7:0]   scan_out;

  // A netlist has its parameters fixed and takes none
`ifndef DUT_PARAMETERS
  `define DUT_PARAMETERS #(.LANES(LANES))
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
    .m_axis_tready   (m_axis_tready),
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
  // Probes inside the design
  // ==========================================================================

  // A netlist run reads a file of these macros ahead of this one, with each
  // probe on a cell pin, since the flat netlist keeps no RTL nets
`ifndef PROBES_DEFINED
  `define PROBE_CLK_OUT          dut.u_clock_mux.clk_out
  `define PROBE_HR_ON            dut.u_clock_mux.hr_on
  `define PROBE_LR_ON            dut.u_clock_mux.lr_on
  `define PROBE_HR_GATE_ENABLE   dut.u_clock_mux.u_hr_leg.gate_enable
  `define PROBE_LR_GATE_ENABLE   dut.u_clock_mux.u_lr_leg.gate_enable
  `define PROBE_LEG_START_TOGGLE dut.u_clock_mux.leg_start_toggle
  `define PROBE_RATE_SYNCED      dut.u_clock_mux.rate_synced
  `define PROBE_REQUEST          dut.u_clock_mux.request
  `define PROBE_HR_SYNC_SECOND   dut.u_clock_mux.u_hr_leg.sync_second
  `define PROBE_LR_SYNC_SECOND   dut.u_clock_mux.u_lr_leg.sync_second
  `define PROBE_BUSY             dut.u_restart_control.busy
  `define PROBE_RESTART          dut.u_restart_control.restart
  `define PROBE_CFG_RATE         dut.u_restart_control.cfg_rate
  `define PROBE_CFG_K            dut.u_restart_control.cfg_k
  `define PROBE_CFG_G            dut.u_restart_control.cfg_g
  `define PROBE_CFG_D            dut.u_restart_control.cfg_d
  `define PROBE_CFG_N            dut.u_restart_control.cfg_n
  `define PROBE_PORT_VALID       dut.u_input_stage.port_valid
  `define PROBE_PORT_HOLD        dut.u_input_stage.port_hold
  `define PROBE_RAMP_START       dut.u_input_stage.ramp_start[1]
`endif

  wire        clk_sample       = `PROBE_CLK_OUT;
  wire        hr_on            = `PROBE_HR_ON;
  wire        lr_on            = `PROBE_LR_ON;
  wire        hr_gate_enable   = `PROBE_HR_GATE_ENABLE;
  wire        lr_gate_enable   = `PROBE_LR_GATE_ENABLE;
  wire [1:0]  leg_start_toggle = `PROBE_LEG_START_TOGGLE;
  wire        rate_synced      = `PROBE_RATE_SYNCED;
  wire        request          = `PROBE_REQUEST;
  wire        hr_sync_second   = `PROBE_HR_SYNC_SECOND;
  wire        lr_sync_second   = `PROBE_LR_SYNC_SECOND;
  wire        busy             = `PROBE_BUSY;
  wire        restart          = `PROBE_RESTART;
  wire        cfg_rate         = `PROBE_CFG_RATE;
  wire [15:0] cfg_k            = `PROBE_CFG_K;
  wire [15:0] cfg_g            = `PROBE_CFG_G;
  wire [15:0] cfg_d            = `PROBE_CFG_D;
  wire [15:0] cfg_n            = `PROBE_CFG_N;
  wire        port_valid       = `PROBE_PORT_VALID;
  wire        port_hold        = `PROBE_PORT_HOLD;
  wire        ramp_start       = `PROBE_RAMP_START;

  // Mux output phases. Only a hand-over, which starts a leg, may hold the
  // output low for longer than a half period of clk_lr.
  realtime last_change    = 0;
  realtime shortest       = 1.0e9;
  realtime shortest_high  = 1.0e9;
  realtime shortest_low   = 1.0e9;
  int      phases         = 0;
  bit      watch_mux      = 0;
  int      leg_starts     = 0;
  int      starts_at_fall = 0;

  always @(clk_sample) begin
    realtime width;
    width = $realtime - last_change;
    if (watch_mux) begin
      if ($isunknown(clk_sample))
        report("sample clock is unknown");
      if (phases > 0 && width < shortest)
        shortest = width;
      if (phases > 0 && !clk_sample && width < shortest_high)
        shortest_high = width;
      if (phases > 0 && clk_sample && width < shortest_low)
        shortest_low = width;
      if (phases > 0 && width < MIN_PHASE)
        report($sformatf("sample clock %s phase of %0.3f ns, from %0.3f ns", clk_sample ? "low" : "high",
                         width, last_change));
      if (phases > 0 && width > LR_HALF + phase_margin && (!clk_sample || leg_starts == starts_at_fall))
        report($sformatf("sample clock %s for %0.3f ns from %0.3f ns, with no leg start",
                         clk_sample ? "low" : "high", width, last_change));
      if (!clk_sample)
        starts_at_fall = leg_starts;
      phases++;
    end
    last_change = $realtime;
  end

  // Phases at the clock pin of the latest sample register, for the record
`ifdef PROBE_FAR_CLK
  wire     clk_far        = `PROBE_FAR_CLK;
  realtime far_change     = 0;
  realtime far_short_high = 1.0e9;
  realtime far_short_low  = 1.0e9;
  int      far_phases     = 0;

  always @(clk_far) begin
    realtime width;
    width = $realtime - far_change;
    if (watch_mux) begin
      if ($isunknown(clk_far))
        report("far sample clock pin is unknown");
      if (far_phases > 0 && !clk_far && width < far_short_high)
        far_short_high = width;
      if (far_phases > 0 && clk_far && width < far_short_low)
        far_short_low = width;
      far_phases++;
    end
    far_change = $realtime;
  end
`endif

  always @(hr_on or lr_on or hr_gate_enable or lr_gate_enable) begin
    if (watch_mux && hr_on === 1'b1 && lr_on === 1'b1)
      report("both clock legs on");
    if (watch_mux && hr_gate_enable === 1'b1 && lr_gate_enable === 1'b1)
      report("both clock leg gates enabled");
  end

  // Every leg start raises a restart at the next sample edge
  realtime busy_fall   = 0;
  bit      start_seen  = 0;
  int      start_edges = 0;

  // A new leg's words, from its first edge until its restart ends
  realtime leg_start_time    = 0;
  bit      new_leg           = 0;
  bit      leg_word_taken    = 0;
  int      starts_with_words = 0;

  always @(leg_start_toggle) begin
    if (watch_mux) begin
      leg_starts++;
      start_seen = 1;
      start_edges = 0;
      leg_start_time = $realtime;
      new_leg = 1;
      leg_word_taken = 0;
      $fdisplay(log_file, "L %0.3f", $realtime);
    end
  end

  always @(posedge clk_sample) begin
    if (start_seen)
      start_edges++;
  end

  always @(negedge clk_sample) begin
    if (start_seen && start_edges > 0) begin
      if (busy !== 1'b1)
        report("leg start with no restart");
      start_seen = 0;
    end
  end

  always @(negedge busy) begin
    busy_fall = $realtime;
    new_leg = 0;
  end

  // ==========================================================================
  // Configuration mirror
  // ==========================================================================

  int config_k [2] = '{16, 12};
  int config_g [2] = '{64, 44};
  int config_d [2] = '{64, 44};
  int config_n     = 256;
  int running_rate = 0;
  int trace_words  = 0;

  // ==========================================================================
  // Converter driver
  // ==========================================================================

  logic [31:0] data_seed;
  int          data_style  = 0;
  bit          traffic     = 0;
  bit          regular     = 1;
  int          idle_rate   = 0;
  longint      words       = 0;
  int          since_start = 0;
  int          idle_left   = 0;
  longint      offered_word;
  bit          offered_start;
  longint      port_word   = -1;
  bit          port_start;
  bit          port_new_leg;
  logic [4:0]  busy_history;
  logic        port_busy;

  function automatic logic [71:0] sample(input longint index);
    logic [71:0] result;
    logic [31:0] value;
    logic [11:0] raw;
    for (int part = 0; part < 3; part++) begin
      value = mix32(data_seed + 32'h9E3779B9 * 32'(3 * index + part));
      for (int half = 0; half < 2; half++) begin
        raw = value[12*half +: 12];
        if (data_style == 1)
          raw = raw[11] ? 12'h800 : 12'h7FF;
        result[24*part + 12*half +: 12] = raw;
      end
    end
    return result;
  endfunction

  // A word is driven at every falling edge of the sample clock, so each is
  // presented to exactly one rising edge. The mux output stays low through
  // a hand-over, and no word is lost or repeated there.
  always @(negedge clk_sample) begin
    bit start;
    if (!traffic) begin
      adc_valid = 0;
      adc_trace_start = 0;
      offered_word = -1;
    end else if (idle_left > 0 || (idle_rate > 0 && draw() % idle_rate == 0)) begin
      idle_left = idle_left > 0 ? idle_left - 1 : int'(draw() % 3);
      adc_valid = 0;
      adc_trace_start = draw() % 5 == 0;
      adc_data = {draw(), draw(), draw(), draw(), 16'(draw())};
      offered_word = -1;
    end else begin
      if (regular)
        start = since_start >= trace_words;
      else
        start = since_start >= trace_words || draw() % (4 * trace_words) == 0;
      since_start = start ? 1 : since_start + 1;
      adc_valid = 1;
      adc_trace_start = start;
      if (LANES == 2)
        adc_data = {sample(2 * words + 1), sample(2 * words)};
      else
        adc_data = {draw(), 8'(draw()), draw(), sample(words)};
      offered_word = words;
      offered_start = start;
      words++;
    end
  end

  always @(posedge clk_sample) begin
    port_word <= offered_word;
    port_start <= offered_start;
    port_new_leg <= new_leg;
  end

  // Hold passes four retiming registers before the port register, so a
  // word outside a new leg is judged by the restart state four cycles before
  // its edge. The sample reset sets those registers at once, as it sets busy.
  always @(posedge clk_sample or negedge sample_rst_n) begin
    if (!sample_rst_n)
      busy_history <= '1;
    else
      busy_history <= {busy_history[3:0], busy};
  end

  assign port_busy = busy_history[4];

  // ==========================================================================
  // Stream log
  // ==========================================================================

  int      restarts    = 0;
  realtime start_taken = 0;

  // Words taken, restarts and trace starts. No word presented from the
  // first edge of a new leg until its restart ends may be taken. A leg start
  // whose words are taken is listed once here and fails the run at the
  // summary, so that the run goes on and counts every such leg start.
  always @(negedge clk_sample) begin
    bit taken;
    taken = port_valid === 1'b1 && port_hold === 1'b0;
    if (watch_mux && taken && port_new_leg) begin
      if (!leg_word_taken) begin
        $display("LEG %0.3f ns: word %0d taken %0.3f ns after its leg started, before the restart ended",
                 $realtime, port_word, $realtime - leg_start_time);
        starts_with_words++;
        leg_word_taken = 1;
      end
    end else if (watch_mux && taken != (port_word >= 0 && port_busy === 1'b0 && !port_new_leg))
      report($sformatf("word %0d %s, restart %s four cycles before its edge", port_word,
                       taken ? "taken" : "not taken", port_busy ? "running" : "not running"));
    if (taken && port_word >= 0)
      $fdisplay(log_file, "W %0d %0d", port_word, port_start);
    if (restart === 1'b1) begin
      restarts++;
      $fdisplay(log_file, "R %0d %0d %0d %0d %0d %0.3f", cfg_rate, config_k[cfg_rate], config_g[cfg_rate],
                config_d[cfg_rate], config_n, $realtime);
      $fdisplay(log_file, "C %0d %0d %0d %0d", cfg_k, cfg_g, cfg_d, cfg_n);
    end
    if (ramp_start === 1'b1 && start_taken < busy_fall)
      start_taken = $realtime;
  end

  // ==========================================================================
  // Stream checks
  // ==========================================================================

  bit expect_first    = 0;
  bit resume_at_first = 0;
  bit checking        = 0;
  int expected_rate   = 0;
  int bin_expected    = 0;
  bit trace_seeded    = 0;
  int traces_done     = 0;
  int beats           = 0;
  int cuts            = 0;

  // tready is held at 1, so every beat presented at a falling edge of
  // clk_sys is transferred at the next rising edge. A timed netlist takes
  // up to 7.3 ns from its clock pin to the stream pins, more than the half
  // period, so its runs sample the beat at that rising edge.
`ifndef STREAM_SAMPLE_EDGE
  `define STREAM_SAMPLE_EDGE negedge
`endif

  always @(`STREAM_SAMPLE_EDGE clk_sys) begin
    if (sys_rst_n && watch_mux) begin
      if ($isunknown(m_axis_tvalid))
        report("m_axis_tvalid is unknown");
      else if (m_axis_tvalid) begin
        if ($isunknown({m_axis_tdata, m_axis_tuser, m_axis_tlast}))
          report($sformatf("unknown bits in a beat: %h %b %b", m_axis_tdata, m_axis_tuser, m_axis_tlast));
        $fdisplay(log_file, "B %h %h %0d", m_axis_tdata, m_axis_tuser, m_axis_tlast);
        beats++;
        if (m_axis_tuser[2])
          cuts++;
        check_beat();
      end
    end
  end

  function automatic void check_beat();
    bit first;
    bit seed_flag;
    bit cut;
    bit rate;
    first = m_axis_tuser[0];
    seed_flag = m_axis_tuser[1];
    cut = m_axis_tuser[2];
    rate = m_axis_tuser[3];

    if (expect_first) begin
      if (!first || !seed_flag || cut || rate != expected_rate)
        report($sformatf("first beat after the restart has tuser %b, expected FIRST and SEED at rate %0d",
                         m_axis_tuser, expected_rate));
      if (start_taken <= busy_fall)
        report("first beat after the restart, but no trace start was taken since the restart ended");
      expect_first = 0;
      checking = regular;
      trace_seeded = 1;
      bin_expected = 0;
      traces_done = 0;
    end else if (resume_at_first && first) begin
      resume_at_first = 0;
      checking = regular;
      trace_seeded = 0;
      bin_expected = 0;
      traces_done = 0;
    end

    if (!checking) begin
      if (m_axis_tlast && !cut)
        traces_done++;
      return;
    end
    if (cut)
      report("cut beat in a trace that must be complete");
    if (first != (bin_expected == 0))
      report($sformatf("FIRST is %b on bin %0d", first, bin_expected));
    if (seed_flag != trace_seeded)
      report($sformatf("SEED is %b on bin %0d, expected %b", seed_flag, bin_expected, trace_seeded));
    if (rate != expected_rate)
      report($sformatf("RATE is %b, expected %0d", rate, expected_rate));
    if (m_axis_tlast != (bin_expected == config_n - 1))
      report($sformatf("tlast is %b on bin %0d of %0d", m_axis_tlast, bin_expected, config_n));
    if (m_axis_tlast) begin
      bin_expected = 0;
      trace_seeded = 0;
      traces_done++;
    end else begin
      bin_expected++;
    end
  endfunction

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

  // Reply in place of the data word
  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    ring_send({2'b00, 6'd1, address});
    ring_send(16'h0000);
    ring_send(16'h0000, 0);
    if (ring_out_valid !== 1'b1)
      report($sformatf("no reply to a read of register %h", address));
    value = ring_out_data;
  endtask

  task automatic write_config();
    ring_write(K_HR, 16'(config_k[0]));
    ring_write(K_HR + 8'd1, 16'(config_k[1]));
    ring_write(G_HR, 16'(config_g[0]));
    ring_write(G_HR + 8'd1, 16'(config_g[1]));
    ring_write(D_HR, 16'(config_d[0]));
    ring_write(D_HR + 8'd1, 16'(config_d[1]));
    ring_write(N_BINS, 16'(config_n));
  endtask

  // ==========================================================================
  // Restart and switch handling
  // ==========================================================================

  function automatic bit mux_settled(input bit level);
    return rate_sel === level
        && rate_synced === level
        && request === level
        && hr_on === !level
        && lr_on === level
        && hr_sync_second === hr_on
        && lr_sync_second === lr_on;
  endfunction

  // Legs settled, then restart end
  task automatic settle(input int starts_before);
    logic [15:0] status;
    realtime     began;
    bit          level;
    int          stable;
    level = rate_sel;
    began = $realtime;
    stable = 0;
    while (stable < 16) begin
      @(negedge clk_hr);
      stable = mux_settled(level) ? stable + 1 : 0;
      if ($realtime - began > 20000.0) begin
        report($sformatf("clock legs did not settle on rate_sel %0d", level));
        return;
      end
    end
    running_rate = level;
    trace_words = config_n * config_k[level] / LANES;
    if (leg_starts == starts_before) begin
      $fdisplay(log_file, "E no leg start %0.3f", $realtime);
      expected_rate = level;
      resume_at_first = 1;
      return;
    end

    // Restart end over the ring
    status = 16'h0002;
    while (status[1] || status[0] !== level) begin
      ring_read(STATUS, status);
      if ($realtime - began > 40000.0) begin
        report($sformatf("restart did not end, STATUS %h", status));
        return;
      end
    end
    if (busy !== 1'b0)
      report("STATUS.BUSY reads 0 while the restart runs");
    expected_rate = level;
    expect_first = 1;
    $fdisplay(log_file, "E restart end seen %0.3f", $realtime);
  endtask

  task automatic wait_traces(input int count);
    realtime began;
    began = $realtime;
    while (traces_done < count || expect_first || resume_at_first) begin
      @(negedge clk_sys);
      if ($realtime - began > 60000.0) begin
        report($sformatf("%0d of %0d traces seen", traces_done, count));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Clock switches
  // ==========================================================================

  int reviews        = 0;
  bit review_pending = 0;

  // Case R-1 of the Afognak-DEMOD design review: rate_sel rises at 0 ns and
  // falls at 22.6 ns, with clk_hr falling at 0.9, 12.0 and 23.1 ns and
  // clk_lr at 22.2 and 38.2 ns. The pair of clocks repeats within 0.016 ns
  // every 1.6 us, so a match within 0.02 ns can take up to 8 us to come.
  task automatic review_pulse();
    real hr_fall;
    real lr_fall;
    hr_fall = next_hr_fall($realtime + 2.0);
    forever begin
      lr_fall = next_lr_fall(hr_fall + 20.0);
      if (lr_fall - hr_fall > 21.3 - 0.02 && lr_fall - hr_fall < 21.3 + 0.02)
        break;
      hr_fall = next_hr_fall(hr_fall + 1.0);
    end
    #(hr_fall - 0.9 - $realtime);
    $fdisplay(log_file, "E review pulse, clk_hr falls at +0.900, clk_lr at +%0.3f ns", lr_fall - $realtime);
    rate_sel = 1;
    #22.6;
    rate_sel = 0;
    reviews++;
  endtask

  task automatic clock_event(input int number);
    int  kind;
    real width;
    int  starts_before;
    starts_before = leg_starts;
    checking = 0;
    resume_at_first = 0;

    // Case R-1 needs clk_hr running, so a switch to clk_hr may come first
    if (number % 7 == 2)
      review_pending = 1;
    kind = int'(draw() % 10);
    if (review_pending)
      kind = rate_sel ? 0 : 9;
    else if (kind == 9 && rate_sel)
      kind = 0;

    case (kind)
      0, 1, 2: begin
        $fdisplay(log_file, "E %0d switch to %0d at %0.3f", number, !rate_sel, $realtime);
        rate_sel = !rate_sel;
      end
      3, 4, 5: begin
        width = uniform(0.3, 30.0);
        $fdisplay(log_file, "E %0d pulse of %0.3f ns at %0.3f", number, width, $realtime);
        rate_sel = !rate_sel;
        #(width);
        rate_sel = !rate_sel;
      end
      6, 7: begin
        width = uniform(30.0, 250.0);
        $fdisplay(log_file, "E %0d two changes %0.3f ns apart at %0.3f", number, width, $realtime);
        rate_sel = !rate_sel;
        #(width);
        rate_sel = !rate_sel;
      end
      8: begin
        $fdisplay(log_file, "E %0d switch and back during the restart at %0.3f", number, $realtime);
        rate_sel = !rate_sel;
        wait (busy === 1'b1);
        #(uniform(50.0, 1200.0));
        rate_sel = !rate_sel;
      end
      default: begin
        $fdisplay(log_file, "E %0d review case R-1", number);
        review_pulse();
        review_pending = 0;
      end
    endcase
    settle(starts_before);
  endtask

  // ==========================================================================
  // One-lane segments
  // ==========================================================================

  task automatic apply_config();
    int          restarts_before;
    realtime     began;
    logic [15:0] status;
    restarts_before = restarts;
    checking = 0;
    write_config();
    ring_write(CONTROL, 16'h0001);
    began = $realtime;
    wait (restarts != restarts_before);
    trace_words = config_n * config_k[running_rate] / LANES;
    status = 16'h0002;
    while (status[1]) begin
      ring_read(STATUS, status);
      if ($realtime - began > 40000.0) begin
        report($sformatf("restart after APPLY did not end, STATUS %h", status));
        return;
      end
    end
    expect_first = 1;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int    events;
    int    starts_before;
    string summary;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("log=%s", log_path));
    void'($value$plusargs("phase_margin_ns=%f", phase_margin));
    events = 20;
    void'($value$plusargs("events=%d", events));
    log_file = $fopen(log_path, "w");
    if (log_file == 0) begin
      $display("cannot open %s", log_path);
      $display("OWN FAIL");
      $finish;
    end

    // Clocks start after the resets have fallen at 0.5 ns
    hr_offset = 1.5 + uniform(0.0, 2.0 * HR_HALF);
    lr_offset = 1.5 + uniform(0.0, 2.0 * LR_HALF);
    data_seed = mix32(seed ^ 32'h5EED_0001);
    clocks_set = 1;

    if (test == "lanes1") begin
      config_k = '{4, 7};
      config_g = '{512, 512};
      config_d = '{1000, 1000};
      config_n = 40;
      regular = 0;
      idle_rate = 23;
      rate_sel = 0;
    end else begin
      config_k = '{8, 6};
      config_n = 16;
      idle_rate = 61;
      data_style = seed % 4 == 0;
      rate_sel = draw() % 2;
    end
    trace_words = config_n * config_k[rate_sel] / LANES;
    $display("RUN %s seed %0d: LANES %0d, clk_hr offset %0.3f ns, clk_lr offset %0.3f ns", test, seed,
             LANES, hr_offset, lr_offset);
    $fdisplay(log_file, "D %0d %0d %0d", LANES, data_seed, data_style);

    // Resets
    #0.5;
    sample_rst_n = 0;
    sys_rst_n = 0;
    ring_rst_n = 0;
    #200.0;
    ring_rst_n = 1;
    sys_rst_n = 1;
    repeat (4)
      ring_send(16'h0000, 0);
    write_config();
    watch_mux = 1;
    $display("WATCH from %0.3f ns", $realtime);
    traffic = 1;
    #100.0;
    starts_before = leg_starts;
    sample_rst_n = 1;
    settle(starts_before);

    if (test == "lanes1") begin
      wait_traces(6);

      // Odd G, D one below the largest
      config_g[0] = 257;
      config_d[0] = 999;
      config_k[0] = 5;
      config_n = 33;
      apply_config();
      wait_traces(5);

      // clk_lr set at the largest G and D
      config_n = 24;
      write_config();
      checking = 0;
      starts_before = leg_starts;
      rate_sel = 1;
      settle(starts_before);
      wait_traces(5);
    end else begin
      for (int number = 0; number < events; number++) begin
        wait_traces(2);
        #(uniform(0.0, 2.0 * HR_HALF * trace_words));
        clock_event(number);
      end
      wait_traces(2);
    end

    // Drain and close
    traffic = 0;
    #3000.0;
    $fclose(log_file);
    summary = $sformatf("RUN %s seed %0d: %0d restarts, %0d beats, %0d cut beats, %0d leg starts,", test, seed,
                        restarts, beats, cuts, leg_starts);
    $display("%s %0d review cases, %0d mux phases, shortest %0.3f ns, %0.1f us", summary, reviews, phases,
             shortest, $realtime / 1000.0);
`ifdef PROBE_FAR_CLK
    $display("PHASES seed %0d: mux high %0.3f low %0.3f ns, far pin high %0.3f low %0.3f ns, %0d far phases",
             seed, shortest_high, shortest_low, far_short_high, far_short_low, far_phases);
`else
    $display("PHASES seed %0d: mux high %0.3f low %0.3f ns", seed, shortest_high, shortest_low);
`endif
    summary = $sformatf("new leg words taken at %0d of %0d leg starts", starts_with_words, leg_starts);
    $display("RUN %s seed %0d: %s", test, seed, summary);
    if (starts_with_words > 0)
      report(summary);
    if (errors == 0)
      $display("OWN PASS");
    else
      $display("OWN FAIL");
    $finish;
  end

  initial begin
    #2ms;
    report("watchdog expired");
    $display("OWN FAIL");
    $finish;
  end

endmodule
