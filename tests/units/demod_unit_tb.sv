// ============================================================================
// demod_unit_tb.sv
// Shift enable and stream reset release of demod
// ============================================================================

module demod_unit_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Clocks and design
  // --------------------------------------------------------------------------

  // Only clk_sys runs. The sample and ring domains are held in reset with
  // their clocks stopped to keep the run short.
  localparam realtime SYS_HALF = 6.6665ns;

  logic clk_sys = 1'b0;

  initial begin
    #2.7;
    forever #(SYS_HALF) clk_sys = ~clk_sys;
  end

  logic         clk_hr          = 1'b0;
  logic         clk_lr          = 1'b0;
  logic         scan_clk        = 1'b0;
  logic         clk_ring        = 1'b0;
  logic         rate_sel        = 1'b0;
  logic         sample_rst_n    = 1'b0;
  logic [143:0] adc_data        = '0;
  logic         adc_valid       = 1'b0;
  logic         adc_trace_start = 1'b0;
  logic         sys_rst_n       = 1'b1;
  logic         m_axis_tready   = 1'b1;
  logic         ring_rst_n      = 1'b0;
  logic [15:0]  ring_in_data    = '0;
  logic         ring_in_valid   = 1'b0;
  logic         scan_mode       = 1'b0;
  logic         scan_en         = 1'b0;
  logic [7:0]   scan_in         = '0;

  logic [63:0]  m_axis_tdata;
  logic [3:0]   m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic [15:0]  ring_out_data;
  logic         ring_out_valid;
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

  int errors = 0;
  int checks = 0;

  // --------------------------------------------------------------------------
  // Shift enable
  // --------------------------------------------------------------------------

  task automatic check_shift_enable(input logic mode, input logic enable);
    scan_mode = mode;
    scan_en   = enable;
    #1.0;
    checks++;
    if (dut.scan_shift_en !== (mode & enable)) begin
      errors++;
      $error("scan_shift_en is %b with scan_mode %b and scan_en %b, expected %b",
             dut.scan_shift_en, mode, enable, mode & enable);
    end
  endtask

  // --------------------------------------------------------------------------
  // Stream reset
  // --------------------------------------------------------------------------

  task automatic check_sys_reset(input logic expected, input string moment);
    checks++;
    if (dut.sys_rst_sync_n !== expected) begin
      errors++;
      $error("sys_rst_sync_n is %b %s, expected %b", dut.sys_rst_sync_n, moment, expected);
    end
  endtask

  // Port released a quarter period after a rising edge. Two flops stand
  // between port and stream side (Afognak-DEMOD interface specification,
  // section 2), so the release must come at the second rising edge.
  task automatic release_sys_reset(input string occasion);
    @(posedge clk_sys);
    #(SYS_HALF / 2);
    sys_rst_n = 1'b1;
    #0.1;
    check_sys_reset(1'b0, {"right after the port release, ", occasion});
    for (int edge_count = 1; edge_count <= 3; edge_count++) begin
      @(posedge clk_sys);
      #0.1;
      check_sys_reset(edge_count >= 2,
                      $sformatf("just after rising edge %0d from the port release, %s", edge_count, occasion));
      #(2 * SYS_HALF - 0.6);
      check_sys_reset(edge_count >= 2,
                      $sformatf("just before rising edge %0d from the port release, %s", edge_count + 1, occasion));
    end
  endtask

  // Port asserted between edges. The synchronized reset is checked 1 ps
  // later, well before the next edge.
  task automatic assert_sys_reset(input string occasion);
    @(negedge clk_sys);
    #1.0;
    sys_rst_n = 1'b0;
    #0.001;
    check_sys_reset(1'b0, {"at the port assertion, ", occasion});
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    // Shift enable with every clock stopped
    check_shift_enable(1'b0, 1'b0);
    check_shift_enable(1'b0, 1'b1);
    check_shift_enable(1'b0, 1'b0);
    check_shift_enable(1'b0, 1'b1);
    check_shift_enable(1'b1, 1'b1);
    check_shift_enable(1'b1, 1'b0);
    check_shift_enable(1'b1, 1'b1);
    check_shift_enable(1'b0, 1'b1);
    check_shift_enable(1'b0, 1'b0);

    // Stream reset out of scan mode
    assert_sys_reset("first assertion");
    repeat (4) @(posedge clk_sys);
    release_sys_reset("first release");
    repeat (3) @(posedge clk_sys);
    assert_sys_reset("while released");
    repeat (2) @(posedge clk_sys);
    release_sys_reset("second release");

    // In scan mode the port reaches the stream side directly
    @(negedge clk_sys);
    scan_mode = 1'b1;
    assert_sys_reset("in scan mode");
    @(negedge clk_sys);
    sys_rst_n = 1'b1;
    #0.1;
    check_sys_reset(1'b1, "at the port release in scan mode");
    @(negedge clk_sys);
    scan_mode = 1'b0;

    if (errors == 0) begin
      $display("demod: %0d checks of scan_shift_en and sys_rst_sync_n", checks);
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000;
    $error("time-out before the end of the sequence");
    $display("UNIT FAIL: time-out");
    $finish;
  end

endmodule
