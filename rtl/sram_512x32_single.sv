// ============================================================================
// sram_512x32_single.sv
// 512x32 SRAM used on port 0 only
// ============================================================================

module sram_512x32_single (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // Port 1 is unused and tied off
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~enable),
    .web0   (~write),
    .wmask0 (4'hf),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (read_data),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

endmodule
