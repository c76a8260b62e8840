// ============================================================================
// clock_mux.sv
// Glitch-free sample clock mux with test leg
// ============================================================================

module clock_mux (
  input  logic       clk_hr,
  input  logic       clk_lr,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       rate_sel,
  input  logic       rst_n,
  output logic       clk_out,
  output logic [1:0] leg_start_toggle,
  output logic       leg_rate
);

  logic leg_rst_n;
  logic run_first;
  logic run;
  logic rate_first;
  logic rate_synced;
  logic lr_seen_first;
  logic lr_seen;
  logic hr_done;
  logic lr_done;
  logic switch_done;
  logic request_load;
  logic request_next;
  logic request;
  logic hr_enable;
  logic lr_enable_next;
  logic lr_enable;
  logic hr_on;
  logic lr_on;
  logic hr_gated_n;
  logic lr_gated_n;
  logic test_gated_n;

  // --------------------------------------------------------------------------
  // Leg reset
  // --------------------------------------------------------------------------

  sky130_fd_sc_hd__and2b_1 u_leg_reset (
    .A_N (scan_mode),
    .B   (rst_n),
    .X   (leg_rst_n)
  );

  // Release seen on clk_hr, so that the request settles before a leg starts
  sky130_fd_sc_hd__dfrtn_1 u_run_first (
    .CLK_N   (clk_hr),
    .D       (1'b1),
    .RESET_B (leg_rst_n),
    .Q       (run_first)
  );

  sky130_fd_sc_hd__dfrtn_1 u_run_second (
    .CLK_N   (clk_hr),
    .D       (run_first),
    .RESET_B (leg_rst_n),
    .Q       (run)
  );

  // --------------------------------------------------------------------------
  // Rate request
  // --------------------------------------------------------------------------

  // The rate synchronizer and the request run through reset, so that the
  // leg named by rate_sel is the first to start after release
  sky130_fd_sc_hd__dfrtn_1 u_rate_first (
    .CLK_N   (clk_hr),
    .D       (rate_sel),
    .RESET_B (1'b1),
    .Q       (rate_first)
  );

  sky130_fd_sc_hd__dfrtn_1 u_rate_second (
    .CLK_N   (clk_hr),
    .D       (rate_first),
    .RESET_B (1'b1),
    .Q       (rate_synced)
  );

  // lr leg state back on clk_hr
  sky130_fd_sc_hd__dfrtn_1 u_lr_seen_first (
    .CLK_N   (clk_hr),
    .D       (lr_on),
    .RESET_B (leg_rst_n),
    .Q       (lr_seen_first)
  );

  sky130_fd_sc_hd__dfrtn_1 u_lr_seen_second (
    .CLK_N   (clk_hr),
    .D       (lr_seen_first),
    .RESET_B (leg_rst_n),
    .Q       (lr_seen)
  );

  // Switch complete
  sky130_fd_sc_hd__and2b_1 u_hr_done (
    .A_N (lr_seen),
    .B   (hr_on),
    .X   (hr_done)
  );

  sky130_fd_sc_hd__and2b_1 u_lr_done (
    .A_N (hr_on),
    .B   (lr_seen),
    .X   (lr_done)
  );

  sky130_fd_sc_hd__mux2_1 u_switch_done (
    .A0 (hr_done),
    .A1 (lr_done),
    .S  (request),
    .X  (switch_done)
  );

  // The request is frozen until the leg it names is on and the other is off.
  // A short rate_sel pulse then completes its switch before the next level is
  // taken, and the two legs can never act on different requests.
  sky130_fd_sc_hd__or2b_1 u_request_load (
    .A   (switch_done),
    .B_N (run),
    .X   (request_load)
  );

  sky130_fd_sc_hd__mux2_1 u_request_next (
    .A0 (request),
    .A1 (rate_synced),
    .S  (request_load),
    .X  (request_next)
  );

  sky130_fd_sc_hd__dfrtn_1 u_request (
    .CLK_N   (clk_hr),
    .D       (request_next),
    .RESET_B (1'b1),
    .Q       (request)
  );

  // --------------------------------------------------------------------------
  // Leg enables
  // --------------------------------------------------------------------------

  // lr_on is the only foreign input to the hr leg synchronizer
  sky130_fd_sc_hd__nor3b_1 u_hr_enable (
    .A   (request),
    .B   (lr_on),
    .C_N (run),
    .Y   (hr_enable)
  );

  // Registered on clk_hr, so that the lr leg synchronizes a single flop
  sky130_fd_sc_hd__and3b_1 u_lr_enable_next (
    .A_N (hr_on),
    .B   (request),
    .C   (run),
    .X   (lr_enable_next)
  );

  sky130_fd_sc_hd__dfrtn_1 u_lr_enable (
    .CLK_N   (clk_hr),
    .D       (lr_enable_next),
    .RESET_B (leg_rst_n),
    .Q       (lr_enable)
  );

  // --------------------------------------------------------------------------
  // Legs
  // --------------------------------------------------------------------------

  clock_mux_leg u_hr_leg (
    .clk          (clk_hr),
    .rst_n        (leg_rst_n),
    .enable       (hr_enable),
    .leg_on       (hr_on),
    .start_toggle (leg_start_toggle[0]),
    .clk_gated_n  (hr_gated_n)
  );

  clock_mux_leg u_lr_leg (
    .clk          (clk_lr),
    .rst_n        (leg_rst_n),
    .enable       (lr_enable),
    .leg_on       (lr_on),
    .start_toggle (leg_start_toggle[1]),
    .clk_gated_n  (lr_gated_n)
  );

  sky130_fd_sc_hd__nand2_4 u_test_gate (
    .A (scan_clk),
    .B (scan_mode),
    .Y (test_gated_n)
  );

  // --------------------------------------------------------------------------
  // Output stage
  // --------------------------------------------------------------------------

  sky130_fd_sc_hd__nand3_4 u_output (
    .A (hr_gated_n),
    .B (lr_gated_n),
    .C (test_gated_n),
    .Y (clk_out)
  );

  assign leg_rate = lr_on;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  // Never both legs on
  always_comb begin
    assert (!(hr_on === 1'b1 && lr_on === 1'b1));
  end

  always_comb begin
    assert (!(u_hr_leg.gate_enable === 1'b1 && u_lr_leg.gate_enable === 1'b1));
  end

  // Request frozen through a switch
  assert property (@(negedge clk_hr) disable iff (!run) !request_load |=> $stable(request));

  // Functional legs off in test mode
  assert property (@(posedge scan_clk) scan_mode |-> !hr_on && !lr_on);
`endif

endmodule
