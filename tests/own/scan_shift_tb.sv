// ============================================================================
// scan_shift_tb.sv
// Shift through every scan chain of a netlist
// ============================================================================

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int EXTRA  = 256;

  int errors = 0;

  function automatic void report(input string text);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, text);
    if (errors >= 40) begin
      $display("OWN FAIL");
      $finish;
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

  logic        scan_mode = 0;
  logic        scan_en   = 0;
  logic [7:0]  scan_in   = '0;
  logic [7:0]  scan_out;
  logic [63:0] m_axis_tdata;
  logic [3:0]  m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic [15:0] ring_out_data;
  logic        ring_out_valid;

  // Resets stay released, since in scan mode each domain reset follows its
  // port and would clear the chains
  demod dut (
    .clk_hr          (clk_hr),
    .clk_lr          (clk_lr),
    .scan_clk        (scan_clk),
    .rate_sel        (1'b0),
    .sample_rst_n    (1'b1),
    .adc_data        (144'd0),
    .adc_valid       (1'b0),
    .adc_trace_start (1'b0),
    .clk_sys         (clk_sys),
    .sys_rst_n       (1'b1),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (1'b1),
    .clk_ring        (clk_ring),
    .ring_rst_n      (1'b1),
    .ring_in_data    (16'd0),
    .ring_in_valid   (1'b0),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // scan_out outside scan mode
  // ==========================================================================

  bit idle_check = 0;

  always @(scan_out or posedge scan_clk or posedge clk_sys or posedge clk_ring) begin
    if (idle_check && scan_out !== 8'd0)
      report($sformatf("scan_out is %b with scan_mode 0", scan_out));
  end

  task automatic idle_phase(input int cycles, input int salt);
    idle_check = 1;
    repeat (cycles) begin
      @(negedge scan_clk);
      scan_in = 8'(mix32(salt + cycles));
      scan_en = mix32(salt ^ cycles) % 3 == 0;
      cycles--;
    end
    idle_check = 0;
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  task automatic chain_negedge(input int chain);
    case (chain)
      6:       @(negedge clk_sys);
      7:       @(negedge clk_ring);
      default: @(negedge scan_clk);
    endcase
  endtask

  int length   [CHAINS];
  int inverted [CHAINS];
  int matched  [CHAINS];

  // Bit b is driven before rising edge b + 1 and reaches scan_out after
  // the edge b + length. From an unknown start the output must still be
  // unknown one edge earlier, which pins the length from both sides.
  task automatic shift_chain(input int chain);
    logic        pattern [];
    logic [31:0] hash;
    logic        observed;
    logic        expected;
    int          total;
    total = length[chain] + EXTRA;
    pattern = new[total];
    foreach (pattern[index]) begin
      hash = mix32(32'(chain * 100003 + index));
      pattern[index] = hash[7];
    end
    matched[chain] = 0;

    for (int edge_count = 0; edge_count < total + length[chain]; edge_count++) begin
      chain_negedge(chain);
      observed = scan_out[chain];
      if (edge_count >= length[chain]) begin
        expected = pattern[edge_count - length[chain]] ^ inverted[chain][0];
        if (observed === expected)
          matched[chain]++;
        else
          report($sformatf("chain %0d: bit %0d out after %0d edges is %b, expected %b", chain,
                           edge_count - length[chain], edge_count, observed, expected));
      end else if (edge_count == length[chain] - 1 && observed !== 1'bx) begin
        report($sformatf("chain %0d: output known (%b) after %0d edges, before the chain is full",
                         chain, observed, edge_count));
      end
      if (edge_count < total)
        scan_in[chain] = pattern[edge_count];
      else
        scan_in[chain] = 1'b0;
    end
  endtask

  // ==========================================================================
  // Capture
  // ==========================================================================

  function automatic logic fill_bit(input int chain, input int index, input int salt);
    logic [31:0] hash;
    hash = mix32(32'(salt * 65537 + chain * 7919 + index));
    return hash[5];
  endfunction

  // Chains first..last share one clock. Each is filled, gets one rising
  // edge with scan_en at 0 and is then shifted out. Had it shifted on that
  // edge, every bit out would match the fill moved on by one place, so at
  // least one bit must differ.
  task automatic capture_group(input int first, input int last, input int salt);
    int   total = 0;
    int   differ [CHAINS];
    logic expected;

    for (int chain = first; chain <= last; chain++)
      total = (length[chain] > total) ? length[chain] : total;

    for (int index = 0; index < total; index++) begin
      chain_negedge(first);
      for (int chain = first; chain <= last; chain++)
        scan_in[chain] = fill_bit(chain, index, salt);
    end
    chain_negedge(first);
    for (int chain = first; chain <= last; chain++)
      scan_in[chain] = 1'b0;
    scan_en = 0;
    chain_negedge(first);
    scan_en = 1;

    for (int chain = first; chain <= last; chain++)
      differ[chain] = 0;
    for (int index = 0; index < total; index++) begin
      for (int chain = first; chain <= last; chain++) begin
        if (index < length[chain] - 1)
          expected = fill_bit(chain, total - length[chain] + 1 + index, salt) ^ inverted[chain][0];
        else
          expected = inverted[chain][0];
        if (index < length[chain] && scan_out[chain] !== expected)
          differ[chain]++;
      end
      chain_negedge(first);
    end

    for (int chain = first; chain <= last; chain++) begin
      if (differ[chain] == 0)
        report($sformatf("chain %0d: shifted on a capture edge with scan_en 0", chain));
      else
        $display("chain %0d: %0d of %0d bits differ from a shift after one capture edge", chain,
                 differ[chain], length[chain]);
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string lengths_path;
    int    lengths_file;

    // One line per chain: length, then 1 if the chain inverts
    if (!$value$plusargs("lengths=%s", lengths_path)) begin
      $display("no +lengths file");
      $display("OWN FAIL");
      $finish;
    end
    lengths_file = $fopen(lengths_path, "r");
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths_file == 0 || $fscanf(lengths_file, "%d %d", length[chain], inverted[chain]) != 2) begin
        $display("no length for chain %0d in %s", chain, lengths_path);
        $display("OWN FAIL");
        $finish;
      end
    end
    $fclose(lengths_file);

    // Outside scan mode from the unknown start
    #1.0;
    idle_phase(40, 11);

    // The edges before the pattern shift unknown bits, so that the chains
    // stay unknown up to the pattern
    @(negedge scan_clk);
    scan_in = 'x;
    scan_mode = 1;
    scan_en = 1;
    repeat (4)
      @(negedge scan_clk);

    fork
      shift_chain(0);
      shift_chain(1);
      shift_chain(2);
      shift_chain(3);
      shift_chain(4);
      shift_chain(5);
      shift_chain(6);
      shift_chain(7);
    join

    // Capture, one chain clock at a time
    capture_group(0, 5, 31);
    capture_group(6, 6, 37);
    capture_group(7, 7, 41);

    // Outside scan mode with the chains full
    @(negedge scan_clk);
    scan_en = 0;
    scan_mode = 0;
    idle_phase(40, 23);

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: %0d flops, %0d of %0d bits out after exactly %0d edges", chain, length[chain],
               matched[chain], length[chain] + EXTRA, length[chain]);
    $display("RUN scan shift: %0.1f us", $realtime / 1000.0);
    if (errors == 0)
      $display("OWN PASS");
    else
      $display("OWN FAIL");
    $finish;
  end

endmodule
