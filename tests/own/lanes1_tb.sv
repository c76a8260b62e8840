// ============================================================================
// lanes1_tb.sv
// Traffic testbench around a one-lane demod
// ============================================================================

module lanes1_tb;

  traffic_tb #(.LANES(1)) bench ();

endmodule
