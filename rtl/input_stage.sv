// ============================================================================
// input_stage.sv
// Converter port registers, clock ramp and start filter
// ============================================================================

module input_stage
  import demod_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                hold,
  input  logic                restart,
  input  logic [D_WIDTH-1:0]  cfg_d,
  input  logic [G_WIDTH-1:0]  cfg_g,
  // Lane 1 of the converter word is not read with one lane
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [143:0]        adc_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                adc_valid,
  input  logic                adc_trace_start,
  output logic                out_valid,
  output logic                out_start,
  output logic [LANES*24-1:0] out_x,
  output logic [LANES*24-1:0] out_y,
  output logic [LANES*24-1:0] out_r
);

  localparam int WORD_WIDTH  = LANES * 72;
  localparam int COUNT_WIDTH = 11;

  // Largest D + G, where the sample count stops
  localparam logic [COUNT_WIDTH-1:0] COUNT_LIMIT = COUNT_WIDTH'(1000 + 512);

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  logic                  port_valid;
  logic                  port_start;
  logic                  port_hold;
  logic [WORD_WIDTH-1:0] port_data;

  // Hold is registered beside the port word, so it applies to the word
  // presented in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_start <= 1'b0;
      port_hold  <= 1'b1;
    end else begin
      port_valid <= adc_valid;
      port_start <= adc_trace_start;
      port_hold  <= hold;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= adc_data[WORD_WIDTH-1:0];
  end

  // --------------------------------------------------------------------------
  // Clock ramp
  // --------------------------------------------------------------------------

  // Four stages with little or no logic let the clock tree climb from the
  // root latency of the port registers to that of the body in five steps.
  logic [3:0]            ramp_valid;
  logic [3:0]            ramp_start;
  logic [WORD_WIDTH-1:0] ramp_data  [4];

  logic [COUNT_WIDTH-1:0] sample_count;
  logic [COUNT_WIDTH-1:0] start_threshold;
  logic                   start_allowed;

  // Start eligibility
  always_ff @(posedge clk) begin
    start_threshold <= COUNT_WIDTH'(cfg_d) + COUNT_WIDTH'(cfg_g);
  end

  assign start_allowed = sample_count >= start_threshold;

  // Samples since restart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
    end else if (restart) begin
      sample_count <= '0;
    end else if (ramp_valid[0] && sample_count < COUNT_LIMIT) begin
      sample_count <= sample_count + COUNT_WIDTH'(LANES);
    end
  end

  // Valid and start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 4; stage++) begin
        ramp_valid[stage] <= 1'b0;
        ramp_start[stage] <= 1'b0;
      end
    end else begin
      ramp_valid[0] <= port_valid && !port_hold;
      ramp_start[0] <= port_start;
      ramp_valid[1] <= ramp_valid[0];
      ramp_start[1] <= ramp_valid[0] && ramp_start[0] && start_allowed;
      ramp_valid[2] <= ramp_valid[1];
      ramp_start[2] <= ramp_start[1];
      ramp_valid[3] <= ramp_valid[2];
      ramp_start[3] <= ramp_start[2];
    end
  end

  // Data
  always_ff @(posedge clk) begin
    ramp_data[0] <= port_data;
    ramp_data[1] <= ramp_data[0];
    ramp_data[2] <= ramp_data[1];
    ramp_data[3] <= ramp_data[2];
  end

  // --------------------------------------------------------------------------
  // Lane unpacking
  // --------------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign out_x[lane*24 +: 24] = ramp_data[3][lane*72      +: 24];
    assign out_y[lane*24 +: 24] = ramp_data[3][lane*72 + 24 +: 24];
    assign out_r[lane*24 +: 24] = ramp_data[3][lane*72 + 48 +: 24];
  end

  assign out_valid = ramp_valid[3];
  assign out_start = ramp_start[3];

endmodule
