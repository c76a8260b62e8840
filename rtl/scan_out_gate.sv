// ============================================================================
// scan_out_gate.sv
// Scan output held low outside test mode
// ============================================================================

module scan_out_gate (
  input  logic scan_mode,
  input  logic chain_tail,
  output logic scan_out
);

  sky130_fd_sc_hd__and2_2 u_cell (
    .A (scan_mode),
    .B (chain_tail),
    .X (scan_out)
  );

endmodule
