// ============================================================================
// four_state_tb.sv
// Unknown control outputs from an all-X start
// ============================================================================

module four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] STATUS  = 8'h02;
  localparam logic [7:0] K_HR    = 8'h04;
  localparam logic [7:0] N_BINS  = 8'h0A;

  localparam int SAMPLE = 0;
  localparam int SYS    = 1;
  localparam int RING   = 2;

  int errors = 0;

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
    return mix32(draws ^ 32'h0F0F_A5A5);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk_hr   = 0;
  logic clk_lr   = 0;
  logic clk_sys  = 0;
  logic clk_ring = 0;
  logic scan_clk = 0;

  initial begin
    #0.2;
    forever #5.5555 clk_hr = ~clk_hr;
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
    .scan_mode       (1'b0),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Unknown outputs at clock edges
  // ==========================================================================

  localparam int OUTPUTS = 5;

  string   output_name [OUTPUTS] = '{"m_axis_tvalid", "m_axis_tlast", "m_axis_tuser", "ring_out_valid",
                                     "scan_out"};
  bit      armed = 0;
  bit      unknown_now   [OUTPUTS];
  int      unknown_edges [OUTPUTS];
  realtime unknown_from  [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  realtime last_unknown  [OUTPUTS];
  int      edges = 0;

  function automatic bit is_unknown(input int index);
    case (index)
      0:       return $isunknown(m_axis_tvalid);
      1:       return $isunknown(m_axis_tlast);
      2:       return $isunknown(m_axis_tuser);
      3:       return $isunknown(ring_out_valid);
      default: return $isunknown(scan_out);
    endcase
  endfunction

  always @(clk_hr or clk_lr or clk_sys or clk_ring or scan_clk) begin
    if (armed) begin
      edges++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if (is_unknown(index)) begin
          if (unknown_edges[index] == 0)
            first_unknown[index] = $realtime;
          if (!unknown_now[index])
            unknown_from[index] = $realtime;
          unknown_now[index] = 1;
          unknown_edges[index]++;
          last_unknown[index] = $realtime;
        end else if (unknown_now[index]) begin
          unknown_now[index] = 0;
          $display("%0.3f ns: %s was unknown from %0.3f ns", $realtime, output_name[index],
                   unknown_from[index]);
        end
      end
    end
  end

  // ==========================================================================
  // Drivers
  // ==========================================================================

  bit traffic = 0;
  int since_start = 0;

  // Converter words at clk_hr falling edges
  always @(negedge clk_hr) begin
    if (traffic) begin
      adc_valid = draw() % 8 != 0;
      adc_trace_start = adc_valid && since_start >= 8;
      since_start = adc_trace_start ? 1 : since_start + adc_valid;
      adc_data = {draw(), draw(), draw(), draw(), 16'(draw())};
    end else begin
      adc_valid = 0;
      adc_trace_start = 0;
    end
  end

  always @(negedge clk_sys)
    m_axis_tready = draw() % 4 != 0;

  always @(negedge scan_clk) begin
    scan_in = 8'(draw());
    scan_en = draw() % 5 == 0;
  end

  task automatic ring_send(input logic [15:0] word, input bit valid = 1);
    @(negedge clk_ring);
    ring_in_data = word;
    ring_in_valid = valid;
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] value);
    ring_send({2'b01, 6'd1, address});
    ring_send(value);
    ring_send(16'(draw()), 0);
  endtask

  task automatic ring_read(input logic [7:0] address);
    ring_send({2'b00, 6'd1, address});
    ring_send(16'(draw()));
    ring_send(16'(draw()), 0);
  endtask

  // ==========================================================================
  // Reset orders
  // ==========================================================================

  task automatic set_reset(input int domain, input logic level);
    case (domain)
      SAMPLE:  sample_rst_n = level;
      SYS:     sys_rst_n = level;
      default: ring_rst_n = level;
    endcase
  endtask

  // Asserts in one order and releases in another, with random gaps that
  // put the edges at every phase of the clocks
  task automatic reset_round(input int first, input int second, input int third,
                             input int release_first, input int release_second, input int release_third);
    int order [6];
    order = '{first, second, third, release_first, release_second, release_third};
    $display("%0.3f ns: resets asserted in order %0d %0d %0d, released in order %0d %0d %0d",
             $realtime, first, second, third, release_first, release_second, release_third);
    for (int step = 0; step < 6; step++) begin
      #(5.0 + (draw() % 40000) / 100.0);
      set_reset(order[step], step >= 3);
    end
  endtask

  task automatic exercise(input int words);
    repeat (6)
      ring_send(16'(draw()), 0);
    ring_write(K_HR, 16'd4);
    ring_write(N_BINS, 16'd4);
    ring_write(CONTROL, 16'd1);
    ring_read(STATUS);
    traffic = 1;
    repeat (words)
      @(negedge clk_hr);
    ring_read(STATUS);
    traffic = 0;
  endtask

  // Single-domain resets in mid-traffic
  task automatic lone_reset(input int domain);
    $display("%0.3f ns: reset %0d alone under traffic", $realtime, domain);
    traffic = 1;
    repeat (200 + draw() % 200)
      @(negedge clk_hr);
    #(draw() % 1000 / 100.0);
    set_reset(domain, 0);
    #(100.0 + draw() % 30000 / 100.0);
    set_reset(domain, 1);
    exercise(400);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    // The design's assertions see unknown resets until the first round has
    // asserted them, and are switched on from then
    $assertoff(0);

    // The first round starts from the unknown state, and checking begins
    // once every reset has been asserted
    fork
      begin
        reset_round(SAMPLE, SYS, RING, RING, SYS, SAMPLE);
      end
      begin
        wait (!sample_rst_n);
        wait (!sys_rst_n);
        wait (!ring_rst_n);
        #0.1;
        armed = 1;
        $asserton(0);
        $display("%0.3f ns: every reset asserted, checking starts", $realtime);
      end
    join
    exercise(600);

    reset_round(SYS, RING, SAMPLE, SAMPLE, RING, SYS);
    exercise(600);
    reset_round(RING, SAMPLE, SYS, SYS, SAMPLE, RING);
    exercise(600);
    reset_round(SAMPLE, RING, SYS, RING, SAMPLE, SYS);
    exercise(600);
    reset_round(SYS, SAMPLE, RING, SAMPLE, SYS, RING);
    exercise(600);
    reset_round(RING, SYS, SAMPLE, SYS, RING, SAMPLE);
    exercise(600);

    lone_reset(SAMPLE);
    lone_reset(SYS);
    lone_reset(RING);

    // Resets meeting a rate switch
    rate_sel = 1;
    #(draw() % 3000 / 100.0);
    reset_round(SAMPLE, SYS, RING, SYS, SAMPLE, RING);
    rate_sel = 0;
    exercise(600);

    #1000.0;
    armed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_edges[index] > 0) begin
        errors++;
        $display("ERROR %s unknown at %0d of %0d clock edges, first at %0.3f ns, last at %0.3f ns",
                 output_name[index], unknown_edges[index], edges, first_unknown[index], last_unknown[index]);
      end else begin
        $display("%s known at all %0d clock edges", output_name[index], edges);
      end
    end
    $display("RUN four-state: %0.1f us", $realtime / 1000.0);
    if (errors == 0)
      $display("OWN PASS");
    else
      $display("OWN FAIL");
    $finish;
  end

endmodule
