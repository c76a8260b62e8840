// ============================================================================
// stream_write_side.sv
// Stream FIFO write side with overflow and cut beats
// ============================================================================

module stream_write_side
  import demod_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 restart,
  input  logic                 cfg_rate,
  input  logic                 in_valid,
  input  logic [BIN_WIDTH-1:0] in_index,
  input  logic                 in_first,
  input  logic                 in_last,
  input  logic                 in_seed,
  input  logic [31:0]          in_phi,
  input  logic [31:0]          in_amp,
  output logic                 accept_valid,
  output logic [BIN_WIDTH-1:0] accept_index,
  output logic [15:0]          dropped_gray,
  output logic                 ready,
  input  logic [4:0]           read_pointer,
  input  logic [1:0]           read_state,
  output logic [4:0]           write_pointer,
  output logic [1:0]           write_state,
  output logic                 write_enable,
  output logic [3:0]           write_address,
  output logic [68:0]          write_beat
);

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      gray_to_binary[bit_index] = ^(gray >> bit_index);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Flush handshake
  // --------------------------------------------------------------------------

  logic running;
  logic clear;

  stream_flush u_flush (
    .clk        (clk),
    .rst_n      (rst_n),
    .peer_state (read_state),
    .state      (write_state),
    .running    (running),
    /* verilator lint_off PINCONNECTEMPTY */
    .halt       (),
    /* verilator lint_on PINCONNECTEMPTY */
    .clear      (clear)
  );

  // Writes wait one cycle after the handshake, which lets the cleared read
  // pointer settle in read_count. The same register drives ready.
  logic writable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= running;
    end
  end

  assign writable = running && ready;

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  logic [4:0] read_pointer_sync;
  logic [4:0] read_count;
  logic [4:0] write_count;
  logic [4:0] used;
  logic       room;

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_read_pointer
    sync_2ff #(
      .RESET_VALUE (1'b0)
    ) u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (read_pointer[bit_index]),
      .q     (read_pointer_sync[bit_index])
    );
  end

  always_ff @(posedge clk) begin
    read_count <= gray_to_binary(read_pointer_sync);
  end

  // The pointers have no reset, because a reset must not move a pointer that
  // the other side is reading. The flush handshake clears them.
  always_ff @(posedge clk) begin
    if (clear) begin
      write_count   <= '0;
      write_pointer <= '0;
    end else if (write_enable) begin
      write_count   <= write_count + 1'b1;
      write_pointer <= (write_count + 1'b1) ^ ((write_count + 1'b1) >> 1);
    end
  end

  // A bin needs two free entries, so one is always left for a cut beat
  assign used = write_count - read_count;
  assign room = used < 5'd15;

  // --------------------------------------------------------------------------
  // Trace and overflow
  // --------------------------------------------------------------------------

  logic trace_open;
  logic trace_cut;
  logic bin_in_trace;
  logic bin_write;
  logic bin_refused;
  logic bin_dropped;
  logic cut_write;

  assign bin_in_trace = in_valid && writable && (in_first || trace_open);
  assign bin_write    = bin_in_trace && room;
  assign bin_refused  = bin_in_trace && !room;
  assign cut_write    = writable && trace_open && (bin_refused || restart);
  assign bin_dropped  = bin_refused || (in_valid && writable && trace_cut && !in_first);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_open <= 1'b0;
      trace_cut  <= 1'b0;
    end else if (restart || !writable) begin
      trace_open <= 1'b0;
      trace_cut  <= 1'b0;
    end else if (bin_in_trace) begin
      trace_open <= room && !in_last;
      trace_cut  <= !room && !in_last;
    end else if (in_valid && in_last) begin
      trace_cut  <= 1'b0;
    end
  end

  assign accept_valid = bin_write;
  assign accept_index = in_index;

  // --------------------------------------------------------------------------
  // Dropped count
  // --------------------------------------------------------------------------

  logic [15:0] dropped_count;
  logic [15:0] dropped_next;

  assign dropped_next = dropped_count + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_count <= '0;
      dropped_gray  <= '0;
    end else if (bin_dropped) begin
      dropped_count <= dropped_next;
      dropped_gray  <= dropped_next ^ (dropped_next >> 1);
    end
  end

  // --------------------------------------------------------------------------
  // Entry write
  // --------------------------------------------------------------------------

  // Beat as {tlast, tuser, tdata}
  assign write_enable  = bin_write || cut_write;
  assign write_address = write_count[3:0];
  assign write_beat    = cut_write ? {1'b1, cfg_rate, 3'b100, 64'd0}
                                   : {in_last, cfg_rate, 1'b0, in_seed, in_first, in_amp, in_phi};

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  write_not_full: assert property (
    @(posedge clk) disable iff (!rst_n)
    write_enable |-> (used != 5'd16)
  );

  write_distance: assert property (
    @(posedge clk) disable iff (!rst_n)
    writable |-> (used <= 5'd16)
  );

endmodule
