// ============================================================================
// cordic_rotate.sv
// Pipelined rotation CORDIC by a 16-bit angle
// ============================================================================

module cordic_rotate #(
  parameter int WIDTH           = 28,
  parameter int TAG_WIDTH       = 1,
  parameter int STEPS_PER_STAGE = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    in_valid,
  input  logic signed [WIDTH-1:0] in_x,
  input  logic signed [WIDTH-1:0] in_y,
  input  logic [15:0]             in_angle,
  input  logic [TAG_WIDTH-1:0]    in_tag,
  output logic                    out_valid,
  output logic signed [WIDTH-1:0] out_x,
  output logic signed [WIDTH-1:0] out_y,
  output logic [TAG_WIDTH-1:0]    out_tag
);

  import demod_pkg::*;

  localparam int STAGES = (CORDIC_STEPS + STEPS_PER_STAGE - 1) / STEPS_PER_STAGE;

  logic [STAGES:0]         valid_q;
  logic signed [WIDTH-1:0] x_q     [STAGES+1];
  logic signed [WIDTH-1:0] y_q     [STAGES+1];
  logic signed [16:0]      a_q     [STAGES+1];
  logic [TAG_WIDTH-1:0]    tag_q   [STAGES+1];

  logic [15:0] folded_angle;

  // Half-turn fold into -1/4 .. +1/4 turn
  assign folded_angle = in_angle ^ 16'h8000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q[0] <= 1'b0;
    end else begin
      valid_q[0] <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag_q[0] <= in_tag;
    if (in_angle[15] ^ in_angle[14]) begin
      x_q[0] <= -in_x;
      y_q[0] <= -in_y;
      a_q[0] <= {folded_angle[15], folded_angle};
    end else begin
      x_q[0] <= in_x;
      y_q[0] <= in_y;
      a_q[0] <= {in_angle[15], in_angle};
    end
  end

  // Micro-rotations
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic signed [WIDTH-1:0] x_step [STEPS_PER_STAGE+1];
    logic signed [WIDTH-1:0] y_step [STEPS_PER_STAGE+1];
    logic signed [16:0]      a_step [STEPS_PER_STAGE+1];

    assign x_step[0] = x_q[stage];
    assign y_step[0] = y_q[stage];
    assign a_step[0] = a_q[stage];

    for (genvar sub = 0; sub < STEPS_PER_STAGE; sub++) begin : g_step
      localparam int STEP = stage * STEPS_PER_STAGE + sub;
      if (STEP < CORDIC_STEPS) begin : g_active
        logic a_negative;

        assign a_negative    = a_step[sub][16];
        assign x_step[sub+1] = a_negative ? x_step[sub] + (y_step[sub] >>> STEP) : x_step[sub] - (y_step[sub] >>> STEP);
        assign y_step[sub+1] = a_negative ? y_step[sub] - (x_step[sub] >>> STEP) : y_step[sub] + (x_step[sub] >>> STEP);
        assign a_step[sub+1] = a_negative ? a_step[sub] + $signed({1'b0, cordic_angle(STEP)}) : a_step[sub] - $signed({1'b0, cordic_angle(STEP)});
      end else begin : g_idle
        assign x_step[sub+1] = x_step[sub];
        assign y_step[sub+1] = y_step[sub];
        assign a_step[sub+1] = a_step[sub];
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
      a_q[stage+1]   <= a_step[STEPS_PER_STAGE];
      tag_q[stage+1] <= tag_q[stage];
    end
  end

  assign out_valid = valid_q[STAGES];
  assign out_x     = x_q[STAGES];
  assign out_y     = y_q[STAGES];
  assign out_tag   = tag_q[STAGES];

endmodule
