// ============================================================================
// stream_flush_tb.sv
// Unit testbench of the stream FIFO flush handshake
// ============================================================================

module stream_flush_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // State code seen by the other side of the FIFO
  localparam logic [1:0] RUN   = 2'b00;
  localparam logic [1:0] STOP  = 2'b10;
  localparam logic [1:0] PARK  = 2'b11;
  localparam logic [1:0] LEAVE = 2'b01;

  // Cycles of the side under test allowed for each step
  localparam int STEP_LIMIT = 16;

  function automatic string name(input logic [1:0] code);
    case (code)
      RUN:     return "RUN";
      STOP:    return "STOP";
      PARK:    return "PARK";
      LEAVE:   return "LEAVE";
      default: return $sformatf("%b", code);
    endcase
  endfunction

  // Stop, clear, leave and run, in this order (Afognak-DEMOD design
  // specification, section 3.4)
  function automatic logic [1:0] successor(input logic [1:0] code);
    case (code)
      RUN:     return STOP;
      STOP:    return PARK;
      PARK:    return LEAVE;
      default: return RUN;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Clocks and design
  // --------------------------------------------------------------------------

  // The side under test runs on clk_sys and the bench's peer on clk_hr
  logic clk      = 1'b0;
  logic peer_clk = 1'b0;

  initial begin
    #2.7;
    forever #6.6665 clk = ~clk;
  end

  initial begin
    #0.2;
    forever #5.5555 peer_clk = ~peer_clk;
  end

  logic       rst_n      = 1'b1;
  logic [1:0] peer_state = RUN;
  logic [1:0] state;
  logic       running;
  logic       halt;
  logic       clear;

  stream_flush dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .peer_state (peer_state),
    .state      (state),
    .running    (running),
    .halt       (halt),
    .clear      (clear)
  );

  int errors = 0;

  // --------------------------------------------------------------------------
  // State order monitor
  // --------------------------------------------------------------------------

  logic [1:0] last_state = 2'bxx;
  string      trace;

  always @(state) begin
    logic [1:0] expected;

    expected = rst_n ? successor(last_state) : STOP;
    if (!$isunknown(last_state) && state !== expected) begin
      errors++;
      $error("state went from %s to %s, expected %s", name(last_state), name(state), name(expected));
    end
    last_state = state;
    trace = {trace, " ", name(state)};
  end

  // Outputs between edges
  int halts  = 0;
  int clears = 0;

  always @(negedge clk) begin
    if (running === 1'b1 && state !== RUN) begin
      errors++;
      $error("running is 1 in %s, expected it only in RUN", name(state));
    end
    if (halt === 1'b1 && state !== RUN) begin
      errors++;
      $error("halt is 1 in %s, expected it only in RUN", name(state));
    end
    if (clear === 1'b1 && state !== STOP) begin
      errors++;
      $error("clear is 1 in %s, expected it only in STOP", name(state));
    end
    if (running === 1'b1 && halt === 1'b1) begin
      errors++;
      $error("running and halt are both 1, expected at most one");
    end
    halts  += (halt === 1'b1);
    clears += (clear === 1'b1);
  end

  // --------------------------------------------------------------------------
  // Steps
  // --------------------------------------------------------------------------

  bit stuck = 0;

  task automatic wait_state(input logic [1:0] expected, input string step);
    for (int cycle = 0; cycle < STEP_LIMIT; cycle++) begin
      if (state === expected) begin
        return;
      end
      @(posedge clk);
      #0.1;
    end
    if (state !== expected) begin
      errors++;
      stuck = 1;
      $error("%s: state is %s after %0d cycles, expected %s", step, name(state), STEP_LIMIT, name(expected));
    end
  endtask

  task automatic peer_to(input logic [1:0] code);
    @(posedge peer_clk);
    peer_state <= code;
  endtask

  task automatic hold_state(input logic [1:0] expected, input int cycles, input string step);
    repeat (cycles) begin
      @(posedge clk);
      #0.1;
      if (state !== expected) begin
        errors++;
        $error("%s: state is %s, expected it held in %s", step, name(state), name(expected));
        return;
      end
    end
  endtask

  task automatic check_running(input string step);
    repeat (4) @(posedge clk);
    #0.1;
    if (state !== RUN || running !== 1'b1 || halt !== 1'b0 || clear !== 1'b0) begin
      errors++;
      $error("%s: state %s, running %b, halt %b, clear %b, expected RUN, 1, 0, 0",
             step, name(state), running, halt, clear);
    end
  endtask

  task automatic start_handshake();
    trace  = "";
    halts  = 0;
    clears = 0;
  endtask

  task automatic end_handshake(input string handshake, input int halts_expected);
    $display("%s:%s", handshake, trace);
    if (clears != 1) begin
      errors++;
      $error("%s: clear was 1 for %0d cycles, expected 1", handshake, clears);
    end
    if ((halts > 0) != (halts_expected > 0)) begin
      errors++;
      $error("%s: halt was 1 for %0d cycles, expected %s", handshake, halts,
             halts_expected > 0 ? "at least 1" : "none");
    end
  endtask

  // Leave, then run, once the peer shows PARK
  task automatic finish_flush(input string handshake);
    peer_to(PARK);
    wait_state(LEAVE, {handshake, ", peer in PARK"});
    if (stuck) return;
    peer_to(LEAVE);
    wait_state(RUN, {handshake, ", peer in LEAVE"});
    if (stuck) return;
    peer_to(RUN);
    check_running({handshake, ", peer in RUN"});
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    // Both sides in reset
    start_handshake();
    #1.0;
    rst_n      = 1'b0;
    peer_state = STOP;
    #0.1;
    if (state !== STOP || running !== 1'b0 || halt !== 1'b0 || clear !== 1'b0) begin
      errors++;
      $error("in reset: state %s, running %b, halt %b, clear %b, expected STOP, 0, 0, 0",
             name(state), running, halt, clear);
    end
    repeat (3) @(posedge clk);

    // Release first, the peer still in reset
    #2.0;
    rst_n = 1'b1;
    wait_state(PARK, "release, peer in reset");
    hold_state(PARK, 8, "release, peer in reset");
    if (!stuck) finish_flush("release, peer in reset");
    end_handshake("release of both sides", 0);

    // Flush asked by the peer
    if (!stuck) begin
      start_handshake();
      peer_to(STOP);
      wait_state(PARK, "peer in STOP");
      hold_state(PARK, 8, "peer in STOP");
      if (!stuck) finish_flush("flush from the peer");
      end_handshake("flush from the peer", 1);
    end

    // Flush after an own reset while running
    if (!stuck) begin
      start_handshake();
      @(negedge clk);
      rst_n = 1'b0;
      #0.1;
      if (state !== STOP) begin
        errors++;
        $error("own reset: state is %s at reset assertion, expected STOP", name(state));
      end
      peer_to(STOP);
      repeat (3) @(posedge clk);
      #2.0;
      rst_n = 1'b1;
      wait_state(PARK, "own reset, peer in STOP");
      if (!stuck) finish_flush("own reset");
      end_handshake("flush after an own reset", 0);
    end

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5000;
    $error("time-out before the end of the sequence");
    $display("UNIT FAIL: time-out");
    $finish;
  end

endmodule
