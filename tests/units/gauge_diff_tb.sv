// ============================================================================
// gauge_diff_tb.sv
// Unit testbench of the gauge differentiator reset
// ============================================================================

module gauge_diff_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import demod_pkg::*;

  localparam int LANES = 2;

  // --------------------------------------------------------------------------
  // Clock and design
  // --------------------------------------------------------------------------

  logic clk = 1'b0;

  initial begin
    #3.0;
    forever #5.5555 clk = ~clk;
  end

  logic                rst_n    = 1'b1;
  logic                scan_en  = 1'b0;
  logic                restart  = 1'b0;
  logic [G_WIDTH-1:0]  cfg_g    = G_WIDTH'(64);
  logic                in_valid = 1'b0;
  logic                in_start = 1'b0;
  logic [LANES*24-1:0] in_x     = '0;
  logic [LANES*24-1:0] in_y     = '0;
  logic [LANES*16-1:0] in_phi   = '0;
  logic                out_valid;
  logic                out_start;
  logic [LANES*50-1:0] out_px;
  logic [LANES*50-1:0] out_py;
  logic [LANES*16-1:0] out_psi;

  gauge_diff #(.LANES(LANES)) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .restart   (restart),
    .cfg_g     (cfg_g),
    .in_valid  (in_valid),
    .in_start  (in_start),
    .in_x      (in_x),
    .in_y      (in_y),
    .in_phi    (in_phi),
    .out_valid (out_valid),
    .out_start (out_start),
    .out_px    (out_px),
    .out_py    (out_py),
    .out_psi   (out_psi)
  );

  // --------------------------------------------------------------------------
  // Flag checks
  // --------------------------------------------------------------------------

  int errors = 0;
  int checks = 0;

  // Every body register is reset by u_body_reset, and no word is taken
  // before the restart that follows release (Afognak-DEMOD design
  // specification, section 3.4). The valid and start flags of each stage
  // and the history masks must therefore read 0, never x, in reset.
  task automatic check_flags(input string moment);
    checks++;

    if (dut.write_valid !== 1'b0) begin
      errors++;
      $error("write_valid is %b %s, expected 0", dut.write_valid, moment);
    end
    if (dut.write_start !== 1'b0) begin
      errors++;
      $error("write_start is %b %s, expected 0", dut.write_start, moment);
    end
    if (dut.read_valid !== 1'b0) begin
      errors++;
      $error("read_valid is %b %s, expected 0", dut.read_valid, moment);
    end
    if (dut.read_start !== 1'b0) begin
      errors++;
      $error("read_start is %b %s, expected 0", dut.read_start, moment);
    end
    if (dut.partial_valid !== 1'b0) begin
      errors++;
      $error("partial_valid is %b %s, expected 0", dut.partial_valid, moment);
    end
    if (dut.partial_start !== 1'b0) begin
      errors++;
      $error("partial_start is %b %s, expected 0", dut.partial_start, moment);
    end
    if (out_valid !== 1'b0) begin
      errors++;
      $error("out_valid is %b %s, expected 0", out_valid, moment);
    end
    if (out_start !== 1'b0) begin
      errors++;
      $error("out_start is %b %s, expected 0", out_start, moment);
    end
    if (dut.write_primed !== '0) begin
      errors++;
      $error("write_primed is %b %s, expected 0", dut.write_primed, moment);
    end
    if (dut.read_primed !== '0) begin
      errors++;
      $error("read_primed is %b %s, expected 0", dut.read_primed, moment);
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    // Reset asserted between clock edges
    #1.0;
    rst_n = 1'b0;
    #0.1;
    check_flags("at reset assertion");

    // The sample clock runs through reset for several cycles
    repeat (6) begin
      @(posedge clk);
      #0.1;
      check_flags("in reset after a clock edge");
    end

    // Release after a falling edge, then look before the next rising edge
    @(negedge clk);
    #1.0;
    rst_n = 1'b1;
    #0.1;
    check_flags("right after reset release");
    #3.0;
    check_flags("after release, before the first clock edge");

    if (errors == 0) begin
      $display("gauge_diff flags: %0d checks at 0", checks);
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #500;
    $error("time-out before the end of the sequence");
    $display("UNIT FAIL: time-out");
    $finish;
  end

endmodule
