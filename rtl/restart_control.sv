// ============================================================================
// restart_control.sv
// Restart sequence and configuration fetch
// ============================================================================

module restart_control
  import demod_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [1:0]           leg_start_toggle,
  input  logic                 leg_rate,
  input  logic                 apply_flag,
  output logic                 fetch_req,
  input  logic                 fetch_ack,
  input  logic [K_WIDTH-1:0]   shadow_k_hr,
  input  logic [K_WIDTH-1:0]   shadow_k_lr,
  input  logic [G_WIDTH-1:0]   shadow_g_hr,
  input  logic [G_WIDTH-1:0]   shadow_g_lr,
  input  logic [D_WIDTH-1:0]   shadow_d_hr,
  input  logic [D_WIDTH-1:0]   shadow_d_lr,
  input  logic [N_WIDTH-1:0]   shadow_n,
  output logic                 hold,
  output logic                 restart,
  output logic                 busy,
  output logic [K_WIDTH-1:0]   cfg_k,
  output logic [G_WIDTH-1:0]   cfg_g,
  output logic [D_WIDTH-1:0]   cfg_d,
  output logic [N_WIDTH-1:0]   cfg_n,
  output logic                 cfg_rate
);

  localparam int SETTLE_CYCLES = 128;

  // State bits: busy, fetch request, restart, settling
  typedef enum logic [3:0] {
    IDLE    = 4'b0000,
    RELEASE = 4'b1000,
    FETCH   = 4'b1100,
    SETTLE  = 4'b1101,
    PULSE   = 4'b1010
  } state_t;

  state_t state;
  state_t state_next;

  // --------------------------------------------------------------------------
  // Restart events
  // --------------------------------------------------------------------------

  logic       apply_synced;
  logic       apply_seen;
  logic       ack_synced;
  logic [1:0] toggle_seen;
  logic       leg_started;
  logic       apply_event;
  logic       restart_event;

  sync_2ff u_apply_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apply_flag),
    .q     (apply_synced)
  );

  sync_2ff u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fetch_ack),
    .q     (ack_synced)
  );

  // leg_start_toggle changes on the falling edge of the leg clock, half a
  // cycle before the first sample edge of a new leg
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 2'b00;
      apply_seen <= 1'b0;
    end else begin
      toggle_seen <= leg_start_toggle;
      apply_seen <= apply_synced;
    end
  end

  assign leg_started = |(leg_start_toggle ^ toggle_seen);

  // A flag still set when the sequence ends was written after the fetch, or
  // in the cycle the shadow was taken, and needs a restart of its own
  assign apply_event = apply_synced & (~apply_seen | (state == IDLE));

  assign restart_event = leg_started | apply_event;

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  logic [6:0] settle_count;

  // Events during the fetch need no second fetch. The shadow holds both
  // legs' values, and an APPLY written after the capture stays set and is
  // taken when the sequence ends.
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (restart_event) begin
          state_next = RELEASE;
        end
      end
      RELEASE: begin
        if (!ack_synced) begin
          state_next = FETCH;
        end
      end
      FETCH: begin
        if (ack_synced) begin
          state_next = SETTLE;
        end
      end
      SETTLE: begin
        if (!ack_synced) begin
          // A ring reset dropped the acknowledge, so the shadow is taken
          // again with the request still high
          state_next = FETCH;
        end else if (restart_event) begin
          state_next = RELEASE;
        end else if (settle_count == 7'(SETTLE_CYCLES - 1)) begin
          state_next = PULSE;
        end
      end
      PULSE: begin
        if (restart_event) begin
          state_next = RELEASE;
        end else begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = RELEASE;
      end
    endcase
  end

  // A reset starts the sequence, which serves as the restart after release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RELEASE;
      settle_count <= 7'd0;
    end else begin
      state <= state_next;
      if (state == SETTLE) begin
        settle_count <= settle_count + 7'd1;
      end else begin
        settle_count <= 7'd0;
      end
    end
  end

  assign busy = state[3];
  assign hold = state[3];
  assign fetch_req = state[2];
  assign restart = state[1];

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  // Loaded straight from the shadow, which the ring side holds while the
  // request is high and acknowledged
  logic load;

  assign load = (state == SETTLE) && (state_next == PULSE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_k <= K_WIDTH'(16);
      cfg_g <= G_WIDTH'(64);
      cfg_d <= D_WIDTH'(64);
      cfg_n <= N_WIDTH'(256);
      cfg_rate <= 1'b0;
    end else if (load) begin
      cfg_k <= leg_rate ? shadow_k_lr : shadow_k_hr;
      cfg_g <= leg_rate ? shadow_g_lr : shadow_g_hr;
      cfg_d <= leg_rate ? shadow_d_lr : shadow_d_hr;
      cfg_n <= shadow_n;
      cfg_rate <= leg_rate;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  // Restart is one cycle inside a held input
  assert property (@(posedge clk) disable iff (!rst_n) restart |-> hold);
  assert property (@(posedge clk) disable iff (!rst_n) restart |=> !restart);

  // Configuration moves only with restart
  assert property (@(posedge clk) disable iff (!rst_n)
                   $changed({cfg_k, cfg_g, cfg_d, cfg_n, cfg_rate}) |-> restart);

  // Four-phase handshake
  assert property (@(posedge clk) disable iff (!rst_n) fetch_req && !ack_synced |=> fetch_req);
  assert property (@(posedge clk) disable iff (!rst_n) !fetch_req && ack_synced |=> !fetch_req);
`endif

endmodule
