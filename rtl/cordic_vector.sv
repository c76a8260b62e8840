// ============================================================================
// cordic_vector.sv
// Pipelined vectoring CORDIC, angle and magnitude
// ============================================================================

module cordic_vector #(
  parameter int WIDTH           = 16,
  parameter int TAG_WIDTH       = 1,
  parameter int STEPS_PER_STAGE = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    in_valid,
  input  logic signed [WIDTH-1:0] in_x,
  input  logic signed [WIDTH-1:0] in_y,
  input  logic [TAG_WIDTH-1:0]    in_tag,
  output logic                    out_valid,
  output logic [15:0]             out_angle,
  output logic [WIDTH-1:0]        out_magnitude,
  output logic [TAG_WIDTH-1:0]    out_tag
);

  import demod_pkg::*;

  localparam int STAGES = (CORDIC_STEPS + STEPS_PER_STAGE - 1) / STEPS_PER_STAGE;

  logic                    valid_q [STAGES+1];
  logic signed [WIDTH-1:0] x_q     [STAGES+1];
  logic signed [WIDTH-1:0] y_q     [STAGES+1];
  logic [15:0]             z_q     [STAGES+1];
  logic [TAG_WIDTH-1:0]    tag_q   [STAGES+1];

  // Half-plane fold
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q[0] <= 1'b0;
    end else begin
      valid_q[0] <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag_q[0] <= in_tag;
    if (in_x < 0) begin
      x_q[0] <= -in_x;
      y_q[0] <= -in_y;
      z_q[0] <= 16'd32768;
    end else begin
      x_q[0] <= in_x;
      y_q[0] <= in_y;
      z_q[0] <= 16'd0;
    end
  end

  // Micro-rotations
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic signed [WIDTH-1:0] x_step [STEPS_PER_STAGE+1];
    logic signed [WIDTH-1:0] y_step [STEPS_PER_STAGE+1];
    logic [15:0]             z_step [STEPS_PER_STAGE+1];

    assign x_step[0] = x_q[stage];
    assign y_step[0] = y_q[stage];
    assign z_step[0] = z_q[stage];

    for (genvar sub = 0; sub < STEPS_PER_STAGE; sub++) begin : g_step
      localparam int STEP = stage * STEPS_PER_STAGE + sub;
      if (STEP < CORDIC_STEPS) begin : g_active
        logic y_negative;

        assign y_negative    = y_step[sub][WIDTH-1];
        assign x_step[sub+1] = y_negative ? x_step[sub] - (y_step[sub] >>> STEP) : x_step[sub] + (y_step[sub] >>> STEP);
        assign y_step[sub+1] = y_negative ? y_step[sub] + (x_step[sub] >>> STEP) : y_step[sub] - (x_step[sub] >>> STEP);
        assign z_step[sub+1] = y_negative ? z_step[sub] - cordic_angle(STEP) : z_step[sub] + cordic_angle(STEP);
      end else begin : g_idle
        assign x_step[sub+1] = x_step[sub];
        assign y_step[sub+1] = y_step[sub];
        assign z_step[sub+1] = z_step[sub];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q[stage+1] <= 1'b0;
      end else begin
        valid_q[stage+1] <= valid_q[stage];
      end
    end

    always_ff @(posedge clk) begin
      x_q[stage+1]   <= x_step[STEPS_PER_STAGE];
      y_q[stage+1]   <= y_step[STEPS_PER_STAGE];
      z_q[stage+1]   <= z_step[STEPS_PER_STAGE];
      tag_q[stage+1] <= tag_q[stage];
    end
  end

  assign out_valid     = valid_q[STAGES];
  assign out_angle     = z_q[STAGES];
  assign out_magnitude = x_q[STAGES];
  assign out_tag       = tag_q[STAGES];

endmodule
