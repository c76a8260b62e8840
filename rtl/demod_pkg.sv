// ============================================================================
// demod_pkg.sv
// Shared widths and CORDIC angle table
// ============================================================================

package demod_pkg;

  // Configuration field widths
  localparam int K_WIDTH = 9;
  localparam int G_WIDTH = 10;
  localparam int D_WIDTH = 10;
  localparam int N_WIDTH = 12;
  localparam int BIN_WIDTH = 11;

  // CORDIC
  localparam int CORDIC_STEPS = 14;

  function automatic logic [15:0] cordic_angle(input int step);
    case (step)
      0:       cordic_angle = 16'd8192;
      1:       cordic_angle = 16'd4836;
      2:       cordic_angle = 16'd2555;
      3:       cordic_angle = 16'd1297;
      4:       cordic_angle = 16'd651;
      5:       cordic_angle = 16'd326;
      6:       cordic_angle = 16'd163;
      7:       cordic_angle = 16'd81;
      8:       cordic_angle = 16'd41;
      9:       cordic_angle = 16'd20;
      10:      cordic_angle = 16'd10;
      11:      cordic_angle = 16'd5;
      12:      cordic_angle = 16'd3;
      13:      cordic_angle = 16'd1;
      default: cordic_angle = 16'd0;
    endcase
  endfunction

endpackage
