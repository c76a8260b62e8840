// ============================================================================
// stream_fifo.sv
// 16-entry stream FIFO from the sample clock to clk_sys
// ============================================================================

module stream_fifo
  import demod_pkg::*;
(
  input  logic                 clk_sample,
  input  logic                 sample_rst_n,
  input  logic                 clk_sys,
  input  logic                 sys_rst_n,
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
  output logic [63:0]          m_axis_tdata,
  output logic [3:0]           m_axis_tuser,
  output logic                 m_axis_tlast,
  output logic                 m_axis_tvalid,
  input  logic                 m_axis_tready
);

  // --------------------------------------------------------------------------
  // Reset handshake
  // --------------------------------------------------------------------------
  //
  // Each side reports a two-bit Gray state (RUN, STOP, PARK, LEAVE) to the
  // other through sync_2ff. A reset forces its side to STOP, which carries
  // the reset across. A running side that sees its peer in STOP or PARK
  // blocks its loads or writes and stops too. A stopped side clears its own
  // pointer only after it has seen the peer stopped, then reports PARK. It
  // moves to LEAVE once the peer reports PARK or LEAVE, and to RUN once the
  // peer has left PARK. A peer that stops again sends a side in LEAVE back
  // to PARK.
  //
  // Neither reset touches a pointer, so a pointer changes only by one Gray
  // step or by a clear while the peer is blocked. The sample clock is
  // stopped during a sample reset. The stream side then blocks on its own,
  // keeps the presented beat until it is accepted and closes an open trace
  // with a cut beat. After both resets, in any order, the two sides meet in
  // STOP and the FIFO comes up empty.

  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic [1:0]  write_state;
  logic [1:0]  read_state;
  logic        write_enable;
  logic [3:0]  write_address;
  logic [68:0] write_beat;
  logic [3:0]  read_address;
  logic [68:0] read_beat;

  // --------------------------------------------------------------------------
  // Write side (sample clock)
  // --------------------------------------------------------------------------

  stream_write_side u_write_side (
    .clk           (clk_sample),
    .rst_n         (sample_rst_n),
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
  // Entries
  // --------------------------------------------------------------------------

  logic [68:0] entries [16];

  always_ff @(posedge clk_sample) begin
    if (write_enable) begin
      entries[write_address] <= write_beat;
    end
  end

  // Read across domains, stable once the write pointer has been seen
  assign read_beat = entries[read_address];

  // --------------------------------------------------------------------------
  // Read side (clk_sys)
  // --------------------------------------------------------------------------

  stream_read_side u_read_side (
    .clk           (clk_sys),
    .rst_n         (sys_rst_n),
    .write_pointer (write_pointer),
    .write_state   (write_state),
    .read_pointer  (read_pointer),
    .read_state    (read_state),
    .read_address  (read_address),
    .read_beat     (read_beat),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

endmodule
