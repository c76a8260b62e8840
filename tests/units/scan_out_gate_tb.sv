// ============================================================================
// scan_out_gate_tb.sv
// Unit testbench of the scan output gate
// ============================================================================

module scan_out_gate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic scan_mode  = 1'b0;
  logic chain_tail = 1'b0;
  logic scan_out;

  int errors = 0;

  scan_out_gate dut (
    .scan_mode  (scan_mode),
    .chain_tail (chain_tail),
    .scan_out   (scan_out)
  );

  // Drive one input pair and check 1 ns later
  task automatic apply(input logic mode, input logic tail);
    scan_mode  = mode;
    chain_tail = tail;
    #1;
    if (scan_out !== (mode & tail)) begin
      errors++;
      $error("scan_out is %b with scan_mode %b and chain_tail %b, expected %b",
             scan_out, mode, tail, mode & tail);
    end
  endtask

  logic [15:0] pattern = 16'b1011_0010_0111_0100;

  initial begin
    // Closed outside scan mode
    apply(1'b0, 1'b0);
    apply(1'b0, 1'b1);
    apply(1'b0, 1'b0);

    // An unknown chain tail must not leak out while the gate is closed
    scan_mode  = 1'b0;
    chain_tail = 1'bx;
    #1;
    if (scan_out !== 1'b0) begin
      errors++;
      $error("scan_out is %b with scan_mode 0 and chain_tail x, expected 0", scan_out);
    end

    // Open in scan mode, following a shifted pattern
    apply(1'b1, 1'b0);
    apply(1'b1, 1'b1);
    for (int position = 0; position < $bits(pattern); position++) begin
      apply(1'b1, pattern[position]);
    end

    // Closed again after scan mode
    apply(1'b0, 1'b1);
    apply(1'b1, 1'b1);
    apply(1'b0, 1'b1);

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d checks failed", errors);
    end
    $finish;
  end

endmodule
