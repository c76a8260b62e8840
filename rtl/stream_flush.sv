// ============================================================================
// stream_flush.sv
// Flush handshake state of one stream FIFO side
// ============================================================================

module stream_flush (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] peer_state,
  output logic [1:0] state,
  output logic       running,
  output logic       halt,
  output logic       clear
);

  // The states form a Gray cycle, so the peer sees one bit change at a time.
  // Bit 1 is set from a stop until both pointers are clear. Bit 0 is set from
  // the own clear until the return to RUN. A reset in LEAVE moves both bits,
  // and either state the peer may see in between is harmless.
  localparam logic [1:0] RUN   = 2'b00;
  localparam logic [1:0] STOP  = 2'b10;
  localparam logic [1:0] PARK  = 2'b11;
  localparam logic [1:0] LEAVE = 2'b01;

  // --------------------------------------------------------------------------
  // Peer state
  // --------------------------------------------------------------------------

  logic [1:0] peer;

  for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : g_peer
    sync_2ff #(
      .RESET_VALUE (1'b0)
    ) u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (peer_state[bit_index]),
      .q     (peer[bit_index])
    );
  end

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  logic [1:0] state_next;

  always_comb begin
    state_next = state;
    case (state)
      RUN: begin
        if (peer[1]) begin
          state_next = STOP;
        end
      end
      STOP: begin
        if (peer[1]) begin
          state_next = PARK;
        end
      end
      PARK: begin
        if (peer[0]) begin
          state_next = LEAVE;
        end
      end
      LEAVE: begin
        if (peer == STOP) begin
          state_next = PARK;
        end else if (!peer[1]) begin
          state_next = RUN;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STOP;
    end else begin
      state <= state_next;
    end
  end

  assign running = (state == RUN) && !peer[1];
  assign halt    = (state == RUN) && peer[1];
  assign clear   = (state == STOP) && peer[1];

endmodule
