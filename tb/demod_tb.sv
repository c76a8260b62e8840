// ============================================================================
// demod_tb.sv
// Self-checking top-level testbench of demod
// ============================================================================

module demod_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Case tables
  // ==========================================================================

  localparam int SEGMENT_WORDS  = 32;
  localparam int HEADER_WORDS   = 8;
  localparam int MAX_SEGMENTS   = 64;
  localparam int MAX_ENTRIES    = 1024;
  localparam logic [31:0] NONE  = 32'hFFFF_FFFF;

  localparam int F_RATE         = 0;
  localparam int F_K            = 1;
  localparam int F_K_RAW        = 5;
  localparam int F_G_RAW        = 6;
  localparam int F_D_RAW        = 7;
  localparam int F_N_RAW        = 8;
  localparam int F_OTHER_K      = 9;
  localparam int F_OTHER_G      = 10;
  localparam int F_OTHER_D      = 11;
  localparam int F_START        = 12;
  localparam int F_EVENT        = 13;
  localparam int F_EVENT_WORD   = 14;
  localparam int F_WORDS        = 15;
  localparam int F_SEED         = 16;
  localparam int F_STYLE        = 17;
  localparam int F_GAPS         = 18;
  localparam int F_SCHEDULE     = 19;
  localparam int F_ENTRIES      = 20;
  localparam int F_TREADY       = 21;
  localparam int F_TREADY_FROM  = 22;
  localparam int F_TREADY_TO    = 23;
  localparam int F_WRITE_WORD   = 24;
  localparam int F_FIGURE       = 25;
  localparam int F_CHECK_DROP   = 26;
  localparam int F_HOLD_WORDS   = 27;
  localparam int F_FIGURE_FIRST = 29;
  localparam int F_FIGURE_LAST  = 30;

  localparam int START_INITIAL  = 0;
  localparam int START_APPLY    = 1;
  localparam int START_EVENT    = 2;
  localparam int START_MERGED   = 3;
  localparam int START_SECOND   = 4;
  localparam int START_PULSE    = 5;
  localparam int START_SWITCHED = 6;
  localparam int START_RESET    = 7;

  localparam int EVENT_NONE     = 0;
  localparam int EVENT_SAMPLE   = 1;
  localparam int EVENT_SYS      = 2;
  localparam int EVENT_RING     = 3;
  localparam int EVENT_SWITCH   = 4;
  localparam int EVENT_PULSE    = 5;
  localparam int EVENT_APPLY    = 6;

  localparam logic [7:0] ID      = 8'h00;
  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] STATUS  = 8'h02;
  localparam logic [7:0] DROPPED = 8'h03;
  localparam logic [7:0] K_HR    = 8'h04;
  localparam logic [7:0] G_HR    = 8'h06;
  localparam logic [7:0] D_HR    = 8'h08;
  localparam logic [7:0] N_BINS  = 8'h0A;

  logic [31:0] segment_table [0:HEADER_WORDS + SEGMENT_WORDS*MAX_SEGMENTS - 1];
  logic [31:0] schedule      [0:4*MAX_ENTRIES - 1];

  string test          = "workload_hr";
  bit    verbose       = 0;
  int    segment_count = 0;
  int    errors        = 0;
  bit    loaded        = 0;

  function automatic int field(int number, int index);
    return int'(segment_table[HEADER_WORDS + SEGMENT_WORDS*number + index]);
  endfunction

  function automatic void report(input string text);
    errors++;
    $display("ERROR %0.3f ns bench: %s", $realtime, text);
    if (errors >= 10) begin
      $display("BENCH FAIL");
      $finish;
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
  real  hr_period = 11.111;

  // Start offsets keep the five clocks from sharing edges.
  initial begin
    #0.2;
    forever #(hr_period / 2.0) clk_hr = ~clk_hr;
  end

  initial begin
    #1.3;
    forever #8.0 clk_lr = ~clk_lr;
  end

  initial begin
    #2.7;
    forever #6.6665 clk_sys = ~clk_sys;
  end

  initial begin
    #3.9;
    forever #20.0 clk_ring = ~clk_ring;
  end

  initial begin
    #7.1;
    forever #20.0 scan_clk = ~scan_clk;
  end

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
  logic         scan_mode       = 0;
  logic         scan_en         = 0;
  logic [7:0]   scan_in         = '0;
  logic [7:0]   scan_out;

  demod dut (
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
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  stream_checker u_stream (
    .clk_sys   (clk_sys),
    .sys_rst_n (sys_rst_n),
    .tdata     (m_axis_tdata),
    .tuser     (m_axis_tuser),
    .tlast     (m_axis_tlast),
    .tvalid    (m_axis_tvalid),
    .tready    (m_axis_tready)
  );

  ring_monitor u_ring (
    .clk_ring   (clk_ring),
    .ring_rst_n (ring_rst_n),
    .in_data    (ring_in_data),
    .in_valid   (ring_in_valid),
    .out_data   (ring_out_data),
    .out_valid  (ring_out_valid)
  );

  // ==========================================================================
  // Stimulus functions
  // ==========================================================================

  function automatic logic [31:0] mix32(input logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB352D;
    value = value ^ (value >> 15);
    value = value * 32'h846CA68B;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic logic [71:0] sample(input logic [31:0] seed, input int style, input int index);
    logic [71:0] result;
    logic [31:0] value;
    logic [11:0] raw;
    for (int part = 0; part < 3; part++) begin
      value = mix32(seed + 32'h9E3779B9 * (3 * index + part));
      for (int half = 0; half < 2; half++) begin
        raw = value[12*half +: 12];
        case (style)
          1:       raw = {{6{raw[5]}}, raw[5:0]};
          2:       raw = raw[11] ? 12'h800 : 12'h7FF;
          3:       raw = 12'h800;
          default: ;
        endcase
        result[24*part + 12*half +: 12] = raw;
      end
    end
    return result;
  endfunction

  int unsigned noise_count = 0;

  function automatic logic [31:0] noise();
    noise_count++;
    return mix32(noise_count ^ 32'hA5A5_0F0F);
  endfunction

  // ==========================================================================
  // Scan pins
  // ==========================================================================

  bit scan_check = 0;

  always @(posedge scan_clk)
    scan_in <= noise()[7:0];

  always @(posedge scan_clk) begin
    if (scan_check && scan_out !== 8'd0)
      report($sformatf("scan_out is %b outside scan mode", scan_out));
  end

  always @(scan_out) begin
    if (scan_check && scan_out !== 8'd0)
      report($sformatf("scan_out changed to %b outside scan mode", scan_out));
  end

  always @(rate_sel) begin
    if (verbose)
      $display("%0.3f ns rate_sel %b", $realtime, rate_sel);
  end

  // ==========================================================================
  // Stream ready
  // ==========================================================================

  int tready_mode  = 0;
  int tready_cycle = 0;

  always @(negedge clk_sys) begin
    logic [31:0] value;
    value = mix32(tready_cycle ^ 32'h1234_ABCD);
    case (tready_mode)
      1: m_axis_tready = 0;
      2: begin
        case ((tready_cycle / 192) % 7)
          0, 5:    m_axis_tready = 0;
          1, 6:    m_axis_tready = value[0];
          2:       m_axis_tready = value[1:0] == 2'd0;
          3:       m_axis_tready = tready_cycle[0];
          default: m_axis_tready = value[1:0] != 2'd0;
        endcase
      end
      default: m_axis_tready = 1;
    endcase
    tready_cycle++;
  end

  // ==========================================================================
  // Register ring driver
  // ==========================================================================

  bit ring_lock = 0;

  task automatic ring_acquire();
    while (ring_lock)
      @(negedge clk_ring);
    ring_lock = 1;
  endtask

  task automatic ring_drive(input logic [15:0] word);
    @(negedge clk_ring);
    ring_in_data = word;
    ring_in_valid = 1;
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk_ring);
      ring_in_data = noise()[15:0];
      ring_in_valid = 0;
    end
  endtask

  function automatic logic [15:0] header(input bit write, input logic [5:0] node,
                                         input logic [7:0] address);
    return {1'b0, write, node, address};
  endfunction

  task automatic ring_frame(input logic [15:0] head, input logic [15:0] data, input int gap);
    ring_acquire();
    ring_drive(head);
    ring_idle(gap);
    ring_drive(data);
    ring_idle(1);
    ring_lock = 0;
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data,
                            input int gap = 0);
    ring_frame(header(1, 6'd1, address), data, gap);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] data,
                           input int gap = 0);
    int      earlier_replies;
    realtime began;
    ring_acquire();
    earlier_replies = u_ring.replies;
    ring_drive(header(0, 6'd1, address));
    ring_idle(gap);
    ring_drive(noise()[15:0]);
    ring_idle(1);
    ring_lock = 0;
    began = $realtime;
    while (u_ring.replies == earlier_replies && $realtime - began < 400.0)
      @(posedge clk_ring);
    #1;
    if (u_ring.replies == earlier_replies)
      report($sformatf("no reply to a read of register %h", address));
    data = u_ring.reply;
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [15:0] mask,
                                 input logic [15:0] expected);
    logic [15:0] value;
    ring_read(address, value);
    if ((value & mask) !== (expected & mask))
      report($sformatf("register %h reads %h, expected %h under mask %h", address, value,
                       expected, mask));
  endtask

  // ==========================================================================
  // Restart and configuration
  // ==========================================================================

  bit running_rate = 0;

  task automatic wait_restart(input bit rate);
    logic [15:0] status;
    logic [15:0] control;
    realtime     began;
    int          quiet;
    began = $realtime;
    status = '0;
    while (!status[1]) begin
      ring_read(STATUS, status);
      if (verbose)
        $display("%0.3f ns STATUS %h while waiting for a restart", $realtime, status);
      if ($realtime - began > 40000.0) begin
        report("no restart seen on STATUS.BUSY");
        return;
      end
    end

    // A restart lasts at least 128 sample cycles after BUSY rises, so these
    // words and trace starts fall inside it and must leave no trace.
    running_rate = rate;
    offer_noise(24, 1);
    offer(0, 0, '0);
    quiet = 0;
    while (quiet < 10) begin
      ring_read(STATUS, status);
      if (status[1] || status[0] !== rate)
        quiet = 0;
      else
        quiet++;
      if ($realtime - began > 100000.0) begin
        report($sformatf("restart did not settle, STATUS %h", status));
        return;
      end
    end
    if (!status[2])
      report($sformatf("STATUS.READY low after a restart, STATUS %h", status));
    ring_read(CONTROL, control);
    if (control[0])
      report("CONTROL.APPLY still set after the restart");
  endtask

  task automatic write_config(input int number, input int gap = 0);
    logic [7:0] offset;
    logic [7:0] other;
    offset = field(number, F_RATE) != 0 ? 8'd1 : 8'd0;
    other = 8'd1 - offset;
    if (field(number, F_K_RAW) != NONE)
      ring_write(K_HR + offset, 16'(field(number, F_K_RAW)), gap);
    if (field(number, F_G_RAW) != NONE)
      ring_write(G_HR + offset, 16'(field(number, F_G_RAW)), gap);
    if (field(number, F_D_RAW) != NONE)
      ring_write(D_HR + offset, 16'(field(number, F_D_RAW)), gap);
    if (field(number, F_N_RAW) != NONE)
      ring_write(N_BINS, 16'(field(number, F_N_RAW)), gap);
    if (field(number, F_OTHER_K) != NONE)
      ring_write(K_HR + other, 16'(field(number, F_OTHER_K)), gap);
    if (field(number, F_OTHER_G) != NONE)
      ring_write(G_HR + other, 16'(field(number, F_OTHER_G)), gap);
    if (field(number, F_OTHER_D) != NONE)
      ring_write(D_HR + other, 16'(field(number, F_OTHER_D)), gap);
  endtask

  task automatic pulse_rate(input real width);
    bit level;
    level = rate_sel;
    rate_sel = !level;
    #(width);
    rate_sel = level;
  endtask

  // ==========================================================================
  // Converter driver
  // ==========================================================================

  real source_period = 11.111;

  task automatic offer(input bit valid, input bit start, input logic [143:0] data);
    if (running_rate)
      @(negedge clk_lr);
    else
      @(negedge clk_hr);
    adc_data = data;
    adc_valid = valid;
    adc_trace_start = start;
  endtask

  task automatic offer_noise(input int count, input bit valid);
    repeat (count)
      offer(valid, noise()[0], {noise(), noise(), noise(), noise(), noise()[15:0]});
  endtask

  // ==========================================================================
  // Disturbances during traffic
  // ==========================================================================

  bit after_sample_reset = 0;

  // Words keep coming through the reset and right after it, and the design
  // must ignore all of them until its restart has ended.
  task automatic sample_reset_event(input int number);
    logic [15:0] status;
    offer(0, 0, '0);
    sample_rst_n = 0;
    u_stream.sample_reset(number);

    // STATUS.READY during the reset
    fork
      offer_noise(field(number, F_HOLD_WORDS), 1);
      begin
        #100.0;
        ring_read(STATUS, status);
        if (status[2])
          report($sformatf("STATUS.READY high during sample reset, STATUS %h", status));
      end
    join
    sample_rst_n = 1;
    offer_noise(16, 1);
    offer(0, 0, '0);
    tready_mode = 0;
    after_sample_reset = 1;
  endtask

  task automatic sys_reset_event(input int number);
    real hold;
    logic [15:0] status;
    hold = field(number, F_HOLD_WORDS) * source_period;
    #1.1;
    sys_rst_n = 0;
    u_stream.stream_reset(number, field(number, F_EVENT_WORD));
    #(hold / 2.0);
    ring_read(STATUS, status);
    if (status[2])
      report($sformatf("STATUS.READY high during stream reset, STATUS %h", status));
    #(hold / 2.0);
    sys_rst_n = 1;
    tready_mode = 0;
    #1500.0;
    ring_read(STATUS, status);
    if (!status[2])
      report($sformatf("STATUS.READY low after stream reset, STATUS %h", status));
  endtask

  task automatic ring_reset_event();
    logic [15:0] value;
    int earlier_replies;
    ring_acquire();
    @(negedge clk_ring);
    #3.0;
    ring_rst_n = 0;
    ring_drive(header(1, 6'd1, K_HR));
    ring_drive(16'h0055);
    ring_drive(header(0, 6'd1, ID));
    ring_idle(2);
    @(posedge clk_ring);
    #5.0;
    ring_rst_n = 1;

    // Words at the first two edges are dropped, the third starts a frame.
    // That frame reads DROPPED, whose synchronizer left reset with the node
    // and still shows the reset value when the data word is taken.
    earlier_replies = u_ring.replies;
    ring_drive(header(1, 6'd1, K_HR));
    ring_drive(16'h0055);
    ring_drive(header(0, 6'd1, DROPPED));
    ring_drive(noise()[15:0]);
    ring_idle(2);
    if (u_ring.replies != earlier_replies + 1 || u_ring.reply !== 16'h0000)
      report($sformatf("first frame after ring reset: %0d replies, DROPPED %h",
                       u_ring.replies - earlier_replies, u_ring.reply));

    // The ignored write left K_HR at its reset value
    ring_drive(header(0, 6'd1, K_HR));
    ring_drive(noise()[15:0]);
    ring_idle(3);
    ring_lock = 0;
    if (u_ring.replies != earlier_replies + 2 || u_ring.reply !== 16'h0010)
      report($sformatf("second frame after ring reset: %0d replies, K_HR %h",
                       u_ring.replies - earlier_replies, u_ring.reply));

    for (int address = 0; address <= 10; address++)
      ring_read(address[7:0], value);
    expect_register(CONTROL, 16'hFFFF, 16'h0000);
    expect_register(STATUS, 16'hFFFF, {13'd0, 1'b1, 1'b0, running_rate});
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  int figure_cycles [0:MAX_SEGMENTS-1];

  task automatic play(input int number);
    int          words;
    int          event_word;
    int          entry;
    int          last_entry;
    int          idle;
    bit          start;
    logic [31:0] seed;
    logic [31:0] value;
    int          style;
    words = field(number, F_WORDS);
    event_word = field(number, F_EVENT_WORD);
    entry = field(number, F_SCHEDULE);
    last_entry = entry + field(number, F_ENTRIES);
    seed = field(number, F_SEED);
    style = field(number, F_STYLE);
    figure_cycles[number] = 0;
    for (int word = 0; word <= words; word++) begin

      // Segment events
      if (field(number, F_TREADY) != 0 && word == field(number, F_TREADY_FROM))
        tready_mode = field(number, F_TREADY);
      if (field(number, F_TREADY) == 2 && word == field(number, F_TREADY_TO))
        tready_mode = 0;
      if (field(number, F_TREADY) == 1 && field(number, F_EVENT) == EVENT_SAMPLE
          && word == event_word - 40)
        fork
          begin
            logic [15:0] count;
            ring_read(DROPPED, count);
            if (count == 16'd0)
              report("DROPPED is 0 after a long stall of the stream");
          end
        join_none
      if (word == field(number, F_WRITE_WORD) && number + 1 < segment_count)
        fork
          write_config(number + 1);
        join_none
      // Schedule entries
      start = 0;
      while (entry < last_entry && schedule[4*entry + 1] == word) begin
        if (schedule[4*entry] == 1) begin
          offer(0, 0, '0);
          repeat (schedule[4*entry + 2])
            offer_noise(1, 0);
          u_stream.require(schedule[4*entry + 3]);
        end else begin
          start = 1;
        end
        entry++;
      end

      if (word == event_word) begin
        case (field(number, F_EVENT))
          EVENT_SAMPLE: begin
            sample_reset_event(number);
            return;
          end
          EVENT_SYS:
            fork
              sys_reset_event(number);
            join_none
          EVENT_RING:
            fork
              ring_reset_event();
            join_none
          EVENT_SWITCH:
            fork
              begin
                #1.7;
                rate_sel = field(number + 1, F_RATE) != 0;
              end
            join_none
          EVENT_PULSE:
            fork
              begin
                #1.7;
                pulse_rate(14.0);
              end
            join_none
          EVENT_APPLY:
            fork
              ring_write(CONTROL, 16'h0001);
            join_none
          default: ;
        endcase
      end
      if (word == words)
        break;

      // Idle words carry noise and stray trace starts
      if (field(number, F_GAPS) != 0) begin
        value = mix32((seed ^ 32'h5BD1_E995) + word);
        idle = value[2:0] == 3'd0 ? 1 + int'(value[4:3]) : 0;
        offer_noise(idle, 0);
        if (word >= field(number, F_FIGURE_FIRST) && word < field(number, F_FIGURE_LAST))
          figure_cycles[number] += idle;
      end

      offer(1, start, {sample(seed, style, 2*word + 1), sample(seed, style, 2*word)});
      if (word >= field(number, F_FIGURE_FIRST) && word < field(number, F_FIGURE_LAST))
        figure_cycles[number]++;
    end
    offer(0, 0, '0);
  endtask

  // ==========================================================================
  // Segments
  // ==========================================================================

  logic [15:0] apply_value = 16'h0001;

  task automatic run_segment(input int number);
    bit          rate;
    bit          written;
    logic [15:0] value;
    realtime     began;
    rate = field(number, F_RATE) != 0;
    written = number > 0 && field(number - 1, F_WRITE_WORD) != NONE;
    if (verbose)
      $display("%0.3f ns segment %0d: start %0d, rate %0d", $realtime, number,
               field(number, F_START), rate);
    case (field(number, F_START))
      START_INITIAL: begin
        write_config(number);
        #100.0;
        sample_rst_n = 1;
        wait_restart(rate);
      end
      START_APPLY: begin
        if (!written)
          write_config(number, test == "ring" ? 2 : 0);
        ring_write(CONTROL, apply_value);
        wait_restart(rate);
      end
      START_EVENT: begin
        wait_restart(rate);
      end
      START_MERGED: begin
        write_config(number);
        ring_write(CONTROL, 16'h0001);
        ring_write(CONTROL, 16'h0001);
        wait_restart(rate);
      end
      START_SECOND: begin
        ring_write(CONTROL, 16'h0001);
        began = $realtime;
        value = 16'h0001;
        while (value[0] && $realtime - began < 20000.0)
          ring_read(CONTROL, value);
        expect_register(STATUS, 16'h0002, 16'h0002);
        write_config(number);
        ring_write(CONTROL, 16'h0001);
        wait_restart(rate);
      end
      START_PULSE: begin
        write_config(number);
        @(negedge clk_hr);
        #2.3;
        pulse_rate(40.0);
        wait_restart(rate);
      end

      // Requests that meet a running restart
      START_SWITCHED: begin
        write_config(number);
        ring_write(CONTROL, 16'h0001);
        #150.0;
        rate_sel = rate;
        wait_restart(rate);
      end
      START_RESET: begin
        write_config(number);
        ring_write(CONTROL, 16'h0001);
        value = '0;
        began = $realtime;
        while (!value[1] && $realtime - began < 20000.0)
          ring_read(STATUS, value);
        #100.0;
        sample_rst_n = 0;
        #300.0;
        sample_rst_n = 1;
        after_sample_reset = 1;
        wait_restart(rate);
      end
      default:
        report("unknown segment start");
    endcase
    if (after_sample_reset) begin
      expect_register(DROPPED, 16'hFFFF, 16'h0000);
      after_sample_reset = 0;
    end
    running_rate = rate;
    source_period = rate ? 16.0 : hr_period;
    if (verbose)
      $display("%0.3f ns segment %0d: traffic", $realtime, number);
    play(number);
  endtask

  // ==========================================================================
  // Register ring sequence
  // ==========================================================================

  task automatic ring_registers();
    logic [15:0] value;
    logic [15:0] least;
    logic [15:0] most;
    logic [15:0] values [0:8];
    logic [15:0] words [0:11];
    logic [7:0]  unmapped [0:9] = '{8'h0B, 8'h0C, 8'h0F, 8'h10, 8'h3F, 8'h40, 8'h7F, 8'h80,
                                   8'hFE, 8'hFF};
    int          gap;

    // Reset values
    for (int address = 0; address <= 10; address++)
      ring_read(address[7:0], value, address % 3);
    expect_register(STATUS, 16'hFFFF, 16'h0004);
    expect_register(CONTROL, 16'hFFFF, 16'h0000);
    expect_register(DROPPED, 16'hFFFF, 16'h0000);

    // Clamping at both ends
    for (int address = 4; address <= 10; address++) begin
      case (address)
        4, 5:    begin least = 4;  most = 256;  end
        6, 7:    begin least = 4;  most = 512;  end
        8, 9:    begin least = 16; most = 1000; end
        default: begin least = 1;  most = 2048; end
      endcase
      values[0] = 16'd0;
      values[1] = least - 16'd1;
      values[2] = least;
      values[3] = least + 16'd1;
      values[4] = most - 16'd1;
      values[5] = most;
      values[6] = most + 16'd1;
      values[7] = 16'h8000;
      values[8] = 16'hFFFF;
      for (int index = 0; index < 9; index++) begin
        gap = (address + index) % 4;
        ring_write(address[7:0], values[index], gap);
        ring_read(address[7:0], value, 3 - gap);
      end
    end

    // Unmapped and read-only registers
    foreach (unmapped[index]) begin
      ring_write(unmapped[index], 16'hFFFF, index % 2);
      ring_read(unmapped[index], value);
    end
    ring_write(ID, 16'h1234);
    ring_read(ID, value);
    ring_write(DROPPED, 16'hFFFF);
    expect_register(DROPPED, 16'hFFFF, 16'h0000);
    ring_write(STATUS, 16'hFFFF);
    expect_register(STATUS, 16'hFFFF, 16'h0004);

    // CONTROL without APPLY starts nothing
    ring_write(CONTROL, 16'hFFFE);
    ring_write(CONTROL, 16'h0000);
    repeat (12)
      expect_register(STATUS, 16'hFFFF, 16'h0004);
    expect_register(CONTROL, 16'hFFFF, 16'h0000);

    // Frames for other nodes and frames already done
    ring_write(K_HR, 16'h0021);
    ring_frame(header(1, 6'd0, K_HR), 16'h0077, 0);
    ring_frame(header(1, 6'd2, K_HR), 16'h0078, 1);
    ring_frame(header(1, 6'd63, K_HR), 16'h0079, 2);
    ring_frame(header(0, 6'd2, ID), 16'hABCD, 0);
    ring_frame(16'h8000 | header(1, 6'd1, K_HR), 16'h0099, 0);
    ring_frame(16'h8000 | header(0, 6'd1, K_HR), 16'hBEEF, 3);
    ring_frame(16'h8000 | header(1, 6'd1, CONTROL), 16'h0001, 0);
    ring_frame(header(1, 6'd33, CONTROL), 16'h0001, 0);
    ring_read(K_HR, value);
    repeat (12)
      expect_register(STATUS, 16'hFFFF, 16'h0004);

    // Frames back to back
    words[0]  = header(1, 6'd1, K_HR);
    words[1]  = 16'h0030;
    words[2]  = header(0, 6'd1, K_HR);
    words[3]  = 16'hFFFF;
    words[4]  = header(0, 6'd1, ID);
    words[5]  = 16'h0000;
    words[6]  = header(1, 6'd2, N_BINS);
    words[7]  = 16'h0005;
    words[8]  = header(1, 6'd1, N_BINS);
    words[9]  = 16'h0000;
    words[10] = header(0, 6'd1, N_BINS);
    words[11] = 16'h1111;
    ring_acquire();
    for (int index = 0; index < 12; index++)
      ring_drive(words[index]);
    ring_idle(3);
    ring_lock = 0;
    ring_read(N_BINS, value);
    if (value !== 16'h0001)
      report($sformatf("N reads %h after a write of 0, expected 0001", value));
    apply_value = 16'hFFFF;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    real period;
    int  watchdog;
    if (!$value$plusargs("test=%s", test))
      test = "workload_hr";
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("period_ns=%f", period))
      hr_period = period;
    source_period = hr_period;
    $readmemh({"tests/cases/", test, "_segments.hex"}, segment_table);
    $readmemh({"tests/cases/", test, "_schedule.hex"}, schedule);
    u_stream.load({"tests/cases/", test, "_bins.hex"});
    segment_count = segment_table[0];
    watchdog = segment_table[1];
    rate_sel = segment_table[2][0];
    running_rate = rate_sel;
    loaded = 1;
    $display("RUN %s: %0d segments, %0d records, clk_hr %0.3f ns", test, segment_count,
             segment_table[3], hr_period);
    if (segment_count == 0)
      report("no cases found");

    // Resets fall after time 0 so that every asynchronous reset sees an edge.
    // A register whose reset path starts low from a random state only takes
    // its reset at a clock edge, so outputs are judged from the release on.
    #0.5;
    sample_rst_n = 0;
    sys_rst_n = 0;
    ring_rst_n = 0;
    #0.5;
    scan_check = 1;
    #200.0;
    u_stream.enabled = 1;
    u_ring.enabled = 1;
    ring_rst_n = 1;
    sys_rst_n = 1;
    ring_idle(4);

    for (int number = 0; number < segment_count; number++) begin
      run_segment(number);
      if (test == "ring" && number == 0)
        ring_registers();
    end

    // Drain and close
    offer(0, 0, '0);
    #5000.0;
    u_stream.finish_check();
    for (int number = 0; number < segment_count; number++) begin
      if (field(number, F_CHECK_DROP) != 0) begin
        logic [15:0] count;
        ring_read(DROPPED, count);
        if (count !== u_stream.dropped[15:0])
          report($sformatf("DROPPED reads %0d, the stream shows %0d bins dropped", count,
                           u_stream.dropped));
        else
          $display("DROPPED %0d as the stream shows", count);
      end
      if (field(number, F_FIGURE) != 0) begin
        real figure;
        figure = 1.0 * u_stream.delivered[number] * field(number, F_K)
                 / (figure_cycles[number] > 0 ? figure_cycles[number] : 1);
        $display("FIGURE %s_samples_per_cycle %0.3f", field(number, F_FIGURE) == 1 ? "hr" : "lr",
                 figure);
      end
    end
    $display("RUN %s: %0d beats, %0d cut beats, %0d bins not delivered, %0d ring words, %0.1f us",
             test, u_stream.beats, u_stream.cuts, u_stream.dropped, u_ring.forwarded,
             $realtime / 1000.0);
    if (errors + u_stream.errors + u_ring.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    wait (loaded);
    #(1000.0 * segment_table[1]);
    report("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
