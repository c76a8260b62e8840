// ============================================================================
// stream_checker.sv
// Checks every output beat against the expected bins
// ============================================================================

module stream_checker #(
  parameter int RECORDS = 8192
) (
  input  logic        clk_sys,
  input  logic        sys_rst_n,
  input  logic [63:0] tdata,
  input  logic [3:0]  tuser,
  input  logic        tlast,
  input  logic        tvalid,
  input  logic        tready
);

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Expected records
  // ==========================================================================

  localparam int RECORD_BIN     = 1;
  localparam int RECORD_SEGMENT = 2;
  localparam int RECORD_CUT     = 3;
  localparam int RECORD_END     = 15;

  logic [31:0] records [0:8*RECORDS-1];

  int  errors             = 0;
  int  consumed           = 0;
  int  dropped            = 0;
  int  beats              = 0;
  int  cuts               = 0;
  int  delivered [0:255];
  bit  enabled            = 0;

  function automatic int kind(int index);
    return int'(records[8*index][3:0]);
  endfunction

  function automatic bit strict(int index);
    return records[8*index + 1][7];
  endfunction

  function automatic bit expected_out(int index);
    return records[8*index + 1][6];
  endfunction

  function automatic bit last_bin(int index);
    return records[8*index + 1][5];
  endfunction

  function automatic bit model_seed(int index);
    return records[8*index + 1][4];
  endfunction

  function automatic bit model_known(int index);
    return records[8*index + 1][3];
  endfunction

  function automatic bit rate(int index);
    return records[8*index + 1][2];
  endfunction

  function automatic bit cut_rate(int index);
    return records[8*index + 1][1];
  endfunction

  function automatic int trace(int index);
    return int'(records[8*index + 2]);
  endfunction

  function automatic int bin(int index);
    return int'(records[8*index + 3]);
  endfunction

  function automatic logic [31:0] amplitude(int index);
    return records[8*index + 4];
  endfunction

  function automatic logic [31:0] model_phi(int index);
    return records[8*index + 5];
  endfunction

  function automatic logic [15:0] theta(int index);
    return records[8*index + 6][15:0];
  endfunction

  function automatic int segment(int index);
    return int'(records[8*index + 7][7:0]);
  endfunction

  function automatic int start_word(int index);
    return int'(records[8*index + 7][31:8]);
  endfunction

  function automatic bit skippable(int index);
    return kind(index) == RECORD_BIN && !(strict(index) && expected_out(index));
  endfunction

  task automatic load(input string name);
    for (int index = 0; index < 256; index++)
      delivered[index] = 0;
    $readmemh(name, records);
  endtask

  function automatic void report(input string text);
    errors++;
    $display("ERROR %0.3f ns stream: %s", $realtime, text);
    if (errors >= 10) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // ==========================================================================
  // Phase unwrap
  // ==========================================================================

  logic [31:0] phase [0:2047];
  int  seed_count         = 0;

  function automatic logic [31:0] unwrapped(logic [31:0] previous, logic [15:0] angle);
    logic [15:0] step;
    step = angle - previous[15:0];
    return previous + {{16{step[15]}}, step};
  endfunction

  function automatic void enter(int index);
    if (kind(index) == RECORD_SEGMENT)
      seed_count = 0;
  endfunction

  // A bin that never reached the stream still updates its phase. Bins formed
  // just before a stream reset are taken as seeded, which may differ from the
  // design. The difference is never seen, because every bin is seeded again
  // when it first reaches the stream after the reset.
  function automatic void pass_over(int index);
    int position;
    enter(index);
    if (kind(index) != RECORD_BIN)
      return;
    position = bin(index);
    if (position >= seed_count)
      phase[position] = {{16{theta(index)[15]}}, theta(index)};
    else
      phase[position] = unwrapped(phase[position], theta(index));
    if (!strict(index))
      dropped++;
  endfunction

  // ==========================================================================
  // Reset fences
  // ==========================================================================

  // After a sample reset the stream side may still move beats for the few
  // cycles its reset takes to cross. Then only the beat presented at that
  // moment and a cut beat may belong to the old segment.
  localparam realtime GRACE = 5 * 13.333;

  bit      sample_fence     = 0;
  bit      grace_over       = 0;
  bit      last_old_beat    = 0;
  int      sample_segment   = 0;
  realtime grace_end        = 0;
  bit      stream_fence     = 0;
  int      stream_segment   = 0;
  int      stream_word      = 0;

  function automatic void sample_reset(int number);
    sample_fence = 1;
    grace_over = 0;
    sample_segment = number;
    grace_end = $realtime + GRACE;
  endfunction

  function automatic void stream_reset(int number, int word);
    stream_fence = 1;
    stream_segment = number;
    stream_word = word;
  endfunction

  function automatic bit fenced(int index);
    if (sample_fence && grace_over && segment(index) <= sample_segment) begin
      if (!last_old_beat)
        return 1;
      last_old_beat = 0;
    end
    return stream_fence && segment(index) == stream_segment && start_word(index) < stream_word;
  endfunction

  // ==========================================================================
  // Beats
  // ==========================================================================

  bit  open               = 0;
  bit  open_loose         = 0;
  bit  open_cut_rate      = 0;
  int  open_trace         = 0;
  int  open_segment       = 0;
  int  next_bin           = 0;

  function automatic string describe(int index);
    return $sformatf("segment %0d trace %0d bin %0d (record %0d)",
                     segment(index), trace(index), bin(index), index);
  endfunction

  function automatic void check_bin(int index, logic [63:0] data, logic [3:0] user,
                                    logic last);
    int          position;
    bit          seeded;
    logic [31:0] phi;
    string       where;
    position = bin(index);
    where = describe(index);
    enter(index);
    seeded = position >= seed_count;
    phi = seeded ? {{16{theta(index)[15]}}, theta(index)} : unwrapped(phase[position], theta(index));
    if (model_known(index) && (phi !== model_phi(index) || seeded !== model_seed(index)))
      report($sformatf("%s: testbench phase %h/%0d differs from model %h/%0d", where,
                       phi, seeded, model_phi(index), model_seed(index)));
    if (data[63:32] !== amplitude(index))
      report($sformatf("%s: amplitude %h, expected %h", where, data[63:32], amplitude(index)));
    if (data[31:0] !== phi)
      report($sformatf("%s: phase %h, expected %h (theta %h)", where, data[31:0], phi,
                       theta(index)));
    if (user !== {rate(index), 1'b0, seeded, position == 0})
      report($sformatf("%s: tuser %b, expected %b", where, user,
                       {rate(index), 1'b0, seeded, position == 0}));
    if (last !== last_bin(index))
      report($sformatf("%s: tlast %b, expected %b", where, last, last_bin(index)));
    phase[position] = phi;
    if (seed_count < position + 1)
      seed_count = position + 1;
    delivered[segment(index)]++;
    open = !last;
    open_loose = !strict(index);
    open_cut_rate = cut_rate(index);
    open_trace = trace(index);
    open_segment = segment(index);
    next_bin = position + 1;
  endfunction

  function automatic bit in_open_trace(int index);
    return kind(index) == RECORD_BIN && trace(index) == open_trace
           && segment(index) == open_segment;
  endfunction

  function automatic void take_bin(logic [63:0] data, logic [3:0] user, logic last);
    int index;
    index = consumed;
    if (open) begin
      if (!in_open_trace(index) || bin(index) != next_bin || !(expected_out(index) || !strict(index))) begin
        report($sformatf("beat %h/%b/%b does not continue trace %0d of segment %0d at bin %0d",
                         data, user, last, open_trace, open_segment, next_bin));
        return;
      end
      if (fenced(index)) begin
        report($sformatf("%s left the stream although a reset emptied the FIFO", describe(index)));
        return;
      end
      check_bin(index, data, user, last);
      consumed = index + 1;
      return;
    end
    if (user[0] !== 1'b1)
      report($sformatf("beat %h/%b without FIRST while no trace is open", data, user));
    while (1) begin
      if (kind(index) == RECORD_END) begin
        report($sformatf("beat %h/%b/%b matches no expected bin", data, user, last));
        return;
      end
      if (kind(index) == RECORD_CUT) begin
        report($sformatf("beat %h/%b/%b where a cut beat was expected (record %0d)",
                         data, user, last, index));
        return;
      end
      if (kind(index) == RECORD_BIN && bin(index) == 0 && (expected_out(index) || !strict(index))
          && data[63:32] === amplitude(index) && data[15:0] === theta(index))
        break;
      if (kind(index) == RECORD_BIN && strict(index) && expected_out(index)) begin
        report($sformatf("beat %h/%b/%b, expected amplitude %h theta %h of %s", data, user,
                         last, amplitude(index), theta(index), describe(index)));
        return;
      end
      index++;
    end
    if (fenced(index)) begin
      report($sformatf("%s left the stream although a reset emptied the FIFO", describe(index)));
      return;
    end
    if (sample_fence && segment(index) > sample_segment)
      sample_fence = 0;
    while (consumed < index) begin
      pass_over(consumed);
      consumed++;
    end
    check_bin(index, data, user, last);
    consumed = index + 1;
  endfunction

  function automatic void take_cut(logic [63:0] data, logic [3:0] user, logic last);
    bit expected_rate;
    cuts++;
    if (data !== 64'd0 || user[2:0] !== 3'b100 || last !== 1'b1)
      report($sformatf("cut beat %h/%b/%b is malformed", data, user, last));
    if (!open) begin
      report($sformatf("cut beat with no trace open (record %0d)", consumed));
      return;
    end
    while (in_open_trace(consumed)) begin
      if (!skippable(consumed)) begin
        report($sformatf("cut beat where %s was expected", describe(consumed)));
        return;
      end
      pass_over(consumed);
      consumed++;
    end
    if (kind(consumed) == RECORD_CUT) begin
      expected_rate = records[8*consumed + 1][2];
      consumed++;
    end else if (open_loose) begin
      expected_rate = open_cut_rate;
    end else begin
      report($sformatf("unexpected cut beat after trace %0d of segment %0d", open_trace,
                       open_segment));
      return;
    end
    if (user[3] !== expected_rate)
      report($sformatf("cut beat RATE %b, expected %b", user[3], expected_rate));
    open = 0;
  endfunction

  // ==========================================================================
  // Interface rules
  // ==========================================================================

  bit          waiting    = 0;
  logic [68:0] waiting_beat;
  int          edges_since_reset = 0;

  // The seed count stays 0 until the FIFO is ready on both sides, and every
  // beat still in the FIFO is lost, so no bin written before the reset
  // counts.
  always @(negedge sys_rst_n) begin
    if (enabled) begin
      open = 0;
      seed_count = 0;
      waiting = 0;
      edges_since_reset = 0;
      #0.5;
      if (tvalid !== 1'b0)
        report("m_axis_tvalid did not fall at once with sys_rst_n");
    end
  end

  always @(posedge clk_sys) begin
    if (enabled) begin
      if (sys_rst_n !== 1'b1) begin
        if (tvalid !== 1'b0)
          report("m_axis_tvalid high during stream reset");
        edges_since_reset = 0;
      end else begin
        edges_since_reset++;
        if ($isunknown(tvalid))
          report("m_axis_tvalid is unknown");
        else if (tvalid && edges_since_reset <= 3)
          report($sformatf("beat presented at edge %0d after stream reset", edges_since_reset));
        if (waiting && (tvalid !== 1'b1 || {tdata, tuser, tlast} !== waiting_beat))
          report($sformatf("presented beat %h changed to %h/%b before it was accepted",
                           waiting_beat, {tdata, tuser, tlast}, tvalid));
        if (tvalid === 1'b1 && $isunknown({tdata, tuser, tlast, tready}))
          report($sformatf("unknown bits in beat %h/%b/%b", tdata, tuser, tlast));
        if (sample_fence && !grace_over && $realtime >= grace_end) begin
          grace_over = 1;
          last_old_beat = tvalid === 1'b1 && !tuser[2];
        end
        if (tvalid === 1'b1 && tready === 1'b1) begin
          beats++;
          if (tuser[2])
            take_cut(tdata, tuser, tlast);
          else
            take_bin(tdata, tuser, tlast);
        end
        waiting = tvalid === 1'b1 && tready !== 1'b1;
        waiting_beat = {tdata, tuser, tlast};
      end
    end
  end

  // ==========================================================================
  // Requests from the test sequence
  // ==========================================================================

  function automatic void require(int index);
    if (consumed < index)
      report($sformatf("after idle time only %0d of %0d records are out; next is %s",
                       consumed, index, describe(consumed)));
  endfunction

  function automatic void finish_check();
    if (open) begin
      if (!in_open_trace(consumed) || !skippable(consumed))
        report($sformatf("trace %0d of segment %0d is left open", open_trace, open_segment));
    end
    while (kind(consumed) != RECORD_END) begin
      if (kind(consumed) == RECORD_CUT)
        report($sformatf("missing cut beat after trace %0d of segment %0d (record %0d)",
                         trace(consumed), segment(consumed), consumed));
      else if (kind(consumed) == RECORD_BIN && !skippable(consumed))
        report($sformatf("missing beat of %s", describe(consumed)));
      if (errors > 0)
        return;
      pass_over(consumed);
      consumed++;
    end
  endfunction

endmodule
