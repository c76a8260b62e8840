// ============================================================================
// clock_mux_leg.sv
// One functional leg of the sample clock mux
// ============================================================================

module clock_mux_leg (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  output logic leg_on,
  output logic start_toggle,
  output logic clk_gated_n
);

  logic sync_first;
  logic sync_second;
  logic start;
  logic toggle_next;
  logic gate_enable;

  // --------------------------------------------------------------------------
  // Enable synchronizer
  // --------------------------------------------------------------------------

  sky130_fd_sc_hd__dfrtn_1 u_sync_first (
    .CLK_N   (clk),
    .D       (enable),
    .RESET_B (rst_n),
    .Q       (sync_first)
  );

  sky130_fd_sc_hd__dfrtn_1 u_sync_second (
    .CLK_N   (clk),
    .D       (sync_first),
    .RESET_B (rst_n),
    .Q       (sync_second)
  );

  // --------------------------------------------------------------------------
  // Leg state and start toggle
  // --------------------------------------------------------------------------

  // The leg state trails the synchronizer by one edge, so that a start shows
  // as sync_second high with leg_on still low. The toggle then changes at the
  // same edge as leg_on without reading the first stage.
  sky130_fd_sc_hd__dfrtn_1 u_on (
    .CLK_N   (clk),
    .D       (sync_second),
    .RESET_B (rst_n),
    .Q       (leg_on)
  );

  sky130_fd_sc_hd__and2b_1 u_start (
    .A_N (leg_on),
    .B   (sync_second),
    .X   (start)
  );

  sky130_fd_sc_hd__xor2_1 u_toggle_next (
    .A (start),
    .B (start_toggle),
    .X (toggle_next)
  );

  sky130_fd_sc_hd__dfrtn_1 u_toggle (
    .CLK_N   (clk),
    .D       (toggle_next),
    .RESET_B (rst_n),
    .Q       (start_toggle)
  );

  // --------------------------------------------------------------------------
  // Enable latch and output gate
  // --------------------------------------------------------------------------

  // Not reset: a reset that lands in the high phase must wait for the
  // falling edge, or the output would carry a runt pulse
  sky130_fd_sc_hd__dlxtn_1 u_latch (
    .D      (leg_on),
    .GATE_N (clk),
    .Q      (gate_enable)
  );

  sky130_fd_sc_hd__nand2_4 u_gate (
    .A (clk),
    .B (gate_enable),
    .Y (clk_gated_n)
  );

endmodule
