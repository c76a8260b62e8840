// ============================================================================
// stream_write_side_tb.sv
// Unit testbench of the stream FIFO write side's ready flag
// ============================================================================

module stream_write_side_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import demod_pkg::*;

  // --------------------------------------------------------------------------
  // Clock and design
  // --------------------------------------------------------------------------

  // The sample clock runs only while clock_on is 1, so that the reset can
  // assert with the clock stopped, as between two legs
  logic clk      = 1'b0;
  logic clock_on = 1'b0;

  always begin
    #5.5555;
    if (clock_on) clk = ~clk;
  end

  logic                 rst_n        = 1'b1;
  logic                 restart      = 1'b0;
  logic                 cfg_rate     = 1'b0;
  logic                 in_valid     = 1'b0;
  logic [BIN_WIDTH-1:0] in_index     = '0;
  logic                 in_first     = 1'b0;
  logic                 in_last      = 1'b0;
  logic                 in_seed      = 1'b0;
  logic [31:0]          in_phi       = '0;
  logic [31:0]          in_amp       = '0;
  logic [4:0]           read_pointer = '0;
  logic [1:0]           read_state   = 2'b10;
  logic                 accept_valid;
  logic [BIN_WIDTH-1:0] accept_index;
  logic [15:0]          dropped_gray;
  logic                 ready;
  logic [4:0]           write_pointer;
  logic [1:0]           write_state;
  logic                 write_enable;
  logic [3:0]           write_address;
  logic [68:0]          write_beat;

  stream_write_side dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .restart       (restart),
    .cfg_rate      (cfg_rate),
    .in_valid      (in_valid),
    .in_index      (in_index),
    .in_first      (in_first),
    .in_last       (in_last),
    .in_seed       (in_seed),
    .in_phi        (in_phi),
    .in_amp        (in_amp),
    .accept_valid  (accept_valid),
    .accept_index  (accept_index),
    .dropped_gray  (dropped_gray),
    .ready         (ready),
    .read_pointer  (read_pointer),
    .read_state    (read_state),
    .write_pointer (write_pointer),
    .write_state   (write_state),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_beat    (write_beat)
  );

  // --------------------------------------------------------------------------
  // Ready checks
  // --------------------------------------------------------------------------

  int errors = 0;
  int checks = 0;

  // The sample reset clears the write side at once, whether or not the
  // sample clock runs (Afognak-DEMOD design specification, section 3.4),
  // and ready, which feeds STATUS.READY and lets bins be written, must
  // then read 0, never x or its value before the reset.
  task automatic check_ready(input string moment);
    checks++;
    if (ready !== 1'b0) begin
      errors++;
      $error("ready is %b %s, expected 0", ready, moment);
    end
  endtask

  // The read side's flush states as the write side sees them: PARK, then
  // LEAVE, then RUN, which lets the write side run
  task automatic read_side_runs();
    read_state = 2'b11;
    repeat (6) @(posedge clk);
    read_state = 2'b01;
    repeat (6) @(posedge clk);
    read_state = 2'b00;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    // Reset asserted with the clock stopped, as at power-up
    #1.0;
    rst_n = 1'b0;
    #0.1;
    check_ready("at reset assertion with the clock stopped");
    #20.0;
    check_ready("in reset with the clock stopped");

    // The clock runs through reset for several cycles
    clock_on = 1'b1;
    repeat (4) begin
      @(posedge clk);
      #0.1;
      check_ready("in reset after a clock edge");
    end

    // Release, then let the flush handshake set ready
    @(negedge clk);
    rst_n = 1'b1;
    read_side_runs();
    repeat (20) begin
      @(posedge clk);
      if (ready === 1'b1) break;
    end
    #0.1;
    if (ready !== 1'b1) begin
      errors++;
      $error("ready is %b after the flush handshake, expected 1", ready);
    end

    // Reset asserted while the write side runs, with the clock stopped low
    @(negedge clk);
    clock_on = 1'b0;
    #2.0;
    rst_n = 1'b0;
    #0.1;
    check_ready("at reset assertion while running, clock stopped");
    #20.0;
    check_ready("in reset while running, clock stopped");

    // The clock starts again in reset
    clock_on = 1'b1;
    repeat (2) begin
      @(posedge clk);
      #0.1;
      check_ready("in reset after the clock restarts");
    end

    if (errors == 0) begin
      $display("stream_write_side ready: %0d checks at 0", checks);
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
