// ============================================================================
// kit_cells.v
// Sequential kit cells for Verilator testbench builds
// ============================================================================

// The kit's sequential primitives behind an inverted clock misbehave in the
// C++ build of the testbench, so these models are read ahead of the kit
// library and take the place of its cells.

`timescale 1ns / 1ps

module sky130_fd_sc_hd__dfrtn_1 (
  input  wire CLK_N,
  input  wire D,
  input  wire RESET_B,
  output reg  Q
);

  always @(negedge CLK_N or negedge RESET_B)
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= D;

endmodule

module sky130_fd_sc_hd__dlxtn_1 (
  input  wire D,
  input  wire GATE_N,
  output reg  Q
);

  always @(D or GATE_N)
    if (!GATE_N)
      Q <= D;

endmodule

module sky130_fd_sc_hd__sdlclkp_4 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable <= GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
