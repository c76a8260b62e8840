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
  input  logic                port_rst_n,
  input  logic [3:0]          ramp_rst_n,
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
  // Retiming from the body
  // --------------------------------------------------------------------------

  // Every signal from the body passes one register in each latency region
  // on its way down the ramp, so that no path joins regions that are not
  // neighbours. Bit or entry k of a retiming register sits in ramp stage k.
  logic [3:0]             hold_retime;
  logic [COUNT_WIDTH-1:0] threshold_retime [3:2];
  logic [COUNT_WIDTH-1:0] start_threshold;

  // Each bit is written by the block of its own region
  /* verilator lint_off MULTIDRIVEN */
  logic [3:2]             restart_retime;
  /* verilator lint_on MULTIDRIVEN */

  // Hold and restart
  always_ff @(posedge clk or negedge ramp_rst_n[3]) begin
    if (!ramp_rst_n[3]) begin
      hold_retime[3]    <= 1'b1;
      restart_retime[3] <= 1'b0;
    end else begin
      hold_retime[3]    <= hold;
      restart_retime[3] <= restart;
    end
  end

  always_ff @(posedge clk or negedge ramp_rst_n[2]) begin
    if (!ramp_rst_n[2]) begin
      hold_retime[2]    <= 1'b1;
      restart_retime[2] <= 1'b0;
    end else begin
      hold_retime[2]    <= hold_retime[3];
      restart_retime[2] <= restart_retime[3];
    end
  end

  for (genvar stage = 0; stage < 2; stage++) begin : g_hold
    always_ff @(posedge clk or negedge ramp_rst_n[stage]) begin
      if (!ramp_rst_n[stage]) begin
        hold_retime[stage] <= 1'b1;
      end else begin
        hold_retime[stage] <= hold_retime[stage+1];
      end
    end
  end

  // Start threshold
  always_ff @(posedge clk) begin
    threshold_retime[3] <= COUNT_WIDTH'(cfg_d) + COUNT_WIDTH'(cfg_g);
    threshold_retime[2] <= threshold_retime[3];
    start_threshold     <= threshold_retime[2];
  end

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  logic                  port_valid;
  logic                  port_start;
  logic                  port_hold;
  logic [WORD_WIDTH-1:0] port_data;

  // Hold reaches the port five cycles after it leaves the body, so a word
  // is taken only if hold was low four cycles before the word was presented.
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      port_valid <= 1'b0;
      port_start <= 1'b0;
      port_hold  <= 1'b1;
    end else begin
      port_valid <= adc_valid;
      port_start <= adc_trace_start;
      port_hold  <= hold_retime[0];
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
  // Each stage is reset by the release of its own region.
  logic [3:0]            ramp_valid;
  logic [3:0]            ramp_start;
  logic [WORD_WIDTH-1:0] ramp_data  [4];

  logic [COUNT_WIDTH-1:0] sample_count;
  logic                   start_allowed;

  assign start_allowed = sample_count >= start_threshold;

  // Samples since restart
  always_ff @(posedge clk or negedge ramp_rst_n[1]) begin
    if (!ramp_rst_n[1]) begin
      sample_count <= '0;
    end else if (restart_retime[2]) begin
      sample_count <= '0;
    end else if (ramp_valid[0] && sample_count < COUNT_LIMIT) begin
      sample_count <= sample_count + COUNT_WIDTH'(LANES);
    end
  end

  // Valid and start
  always_ff @(posedge clk or negedge ramp_rst_n[0]) begin
    if (!ramp_rst_n[0]) begin
      ramp_valid[0] <= 1'b0;
      ramp_start[0] <= 1'b0;
    end else begin
      ramp_valid[0] <= port_valid && !port_hold;
      ramp_start[0] <= port_start;
    end
  end

  always_ff @(posedge clk or negedge ramp_rst_n[1]) begin
    if (!ramp_rst_n[1]) begin
      ramp_valid[1] <= 1'b0;
      ramp_start[1] <= 1'b0;
    end else begin
      ramp_valid[1] <= ramp_valid[0];
      ramp_start[1] <= ramp_valid[0] && ramp_start[0] && start_allowed;
    end
  end

  for (genvar stage = 2; stage < 4; stage++) begin : g_stage
    always_ff @(posedge clk or negedge ramp_rst_n[stage]) begin
      if (!ramp_rst_n[stage]) begin
        ramp_valid[stage] <= 1'b0;
        ramp_start[stage] <= 1'b0;
      end else begin
        ramp_valid[stage] <= ramp_valid[stage-1];
        ramp_start[stage] <= ramp_start[stage-1];
      end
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

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  // The count must clear while the port is still held, so that it starts
  // from the first word taken after the restart. Restart reaches the count
  // two cycles after leaving the body and hold reaches the port five cycles
  // after, so the port stays held for three cycles after the clear.
  /* verilator lint_off SYNCASYNCNET */
  count_clears_while_held: assert property (
    @(posedge clk) disable iff (!port_rst_n)
    restart_retime[2] |-> port_hold
  );
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
