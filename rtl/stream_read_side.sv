// ============================================================================
// stream_read_side.sv
// Stream FIFO read side and AXI4-Stream output register
// ============================================================================

module stream_read_side (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [4:0]  write_pointer,
  input  logic [1:0]  write_state,
  output logic [4:0]  read_pointer,
  output logic [1:0]  read_state,
  output logic [3:0]  read_address,
  input  logic [68:0] read_beat,
  output logic [63:0] m_axis_tdata,
  output logic [3:0]  m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready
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
  logic halt;
  logic clear;

  stream_flush u_flush (
    .clk        (clk),
    .rst_n      (rst_n),
    .peer_state (write_state),
    .state      (read_state),
    .running    (running),
    .halt       (halt),
    .clear      (clear)
  );

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  logic [4:0] write_pointer_sync;
  logic [4:0] read_count;
  logic       filled;

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_write_pointer
    sync_2ff #(
      .RESET_VALUE (1'b0)
    ) u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (write_pointer[bit_index]),
      .q     (write_pointer_sync[bit_index])
    );
  end

  assign filled = write_pointer_sync != read_pointer;

  logic register_free;
  logic cut_pending;
  logic load_entry;
  logic load_cut;

  assign register_free = !m_axis_tvalid || m_axis_tready;
  assign load_entry    = running && filled && register_free && !cut_pending;
  assign load_cut      = cut_pending && register_free;

  // The pointers have no reset, because a reset must not move a pointer that
  // the other side is reading. The flush handshake clears them.
  always_ff @(posedge clk) begin
    if (clear) begin
      read_count   <= '0;
      read_pointer <= '0;
    end else if (load_entry) begin
      read_count   <= read_count + 1'b1;
      read_pointer <= (read_count + 1'b1) ^ ((read_count + 1'b1) >> 1);
    end
  end

  assign read_address = read_count[3:0];

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  // A halt comes only from a sample reset, since a stream reset leaves this
  // side out of RUN with the stream closed.
  logic stream_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
      stream_open   <= 1'b0;
      cut_pending   <= 1'b0;
    end else begin
      if (load_entry || load_cut) begin
        m_axis_tvalid <= 1'b1;
      end else if (m_axis_tready) begin
        m_axis_tvalid <= 1'b0;
      end

      if (load_entry) begin
        m_axis_tlast <= read_beat[68];
        stream_open  <= !read_beat[68];
      end else if (load_cut) begin
        m_axis_tlast <= 1'b1;
        stream_open  <= 1'b0;
      end

      if (load_cut) begin
        cut_pending <= 1'b0;
      end else if (halt && stream_open) begin
        cut_pending <= 1'b1;
      end
    end
  end

  // The beat flags are reset so that no control output is unknown after
  // reset; the cut beat takes RATE from the beat it follows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tuser <= 4'b0000;
    end else if (load_entry) begin
      m_axis_tuser <= read_beat[67:64];
    end else if (load_cut) begin
      m_axis_tuser <= {m_axis_tuser[3], 3'b100};
    end
  end

  always_ff @(posedge clk) begin
    if (load_entry) begin
      m_axis_tdata <= read_beat[63:0];
    end else if (load_cut) begin
      m_axis_tdata <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  read_not_empty: assert property (
    @(posedge clk) disable iff (!rst_n)
    load_entry |-> ((gray_to_binary(write_pointer_sync) - read_count) inside {[5'd1:5'd16]})
  );

  beat_held: assert property (
    @(posedge clk) disable iff (!rst_n)
    (m_axis_tvalid && !m_axis_tready) |=>
      (m_axis_tvalid && $stable(m_axis_tdata) && $stable(m_axis_tuser) && $stable(m_axis_tlast))
  );

endmodule
