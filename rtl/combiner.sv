// ============================================================================
// combiner.sv
// Polarization sum rotated back by the phase difference
// ============================================================================

module combiner #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic                in_start,
  input  logic [LANES*50-1:0] in_px,
  input  logic [LANES*50-1:0] in_py,
  input  logic [LANES*16-1:0] in_psi,
  output logic                out_valid,
  output logic                out_start,
  output logic [LANES*48-1:0] out_c
);

  // --------------------------------------------------------------------------
  // Polarization sum and rotation
  // --------------------------------------------------------------------------

  logic sum_valid;
  logic sum_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_start <= 1'b0;
    end else begin
      sum_valid <= in_valid;
      sum_start <= in_valid & in_start;
    end
  end

  // Valid and start are taken from the lane 0 rotator only
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0] rotate_valid;
  logic [LANES-1:0] rotate_start;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [25:0] sum_i;
    logic signed [25:0] sum_q;
    logic [15:0]        angle;

    always_ff @(posedge clk) begin
      if (in_valid) begin
        sum_i <= 26'($signed(in_px[50*lane +: 25])) + 26'($signed(in_py[50*lane +: 25]));
        sum_q <= 26'($signed(in_px[50*lane+25 +: 25])) + 26'($signed(in_py[50*lane+25 +: 25]));
        angle <= 16'd0 - in_psi[16*lane +: 16];
      end
    end

    // Rotation by -psi, then >>> 3 for a gain of K14 / 8. Bit 27 carries
    // only sign, so the s24 result is bits 26:3.
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [27:0] rotated_i;
    logic signed [27:0] rotated_q;
    /* verilator lint_on UNUSEDSIGNAL */

    cordic_rotate #(
      .WIDTH           (28),
      .TAG_WIDTH       (1),
      .STEPS_PER_STAGE (2)
    ) u_rotate (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (sum_valid),
      .in_x      (28'(sum_i)),
      .in_y      (28'(sum_q)),
      .in_angle  (angle),
      .in_tag    (sum_start),
      .out_valid (rotate_valid[lane]),
      .out_x     (rotated_i),
      .out_y     (rotated_q),
      .out_tag   (rotate_start[lane])
    );

    assign out_c[48*lane +: 48] = {rotated_q[26:3], rotated_i[26:3]};
  end

  assign out_valid = rotate_valid[0];
  assign out_start = rotate_start[0];

endmodule
