// ============================================================================
// ref_tracker.sv
// Reference phase tracker over the interferometer delay
// ============================================================================

module ref_tracker
  import demod_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                restart,
  input  logic [D_WIDTH-1:0]  cfg_d,
  input  logic                in_valid,
  input  logic                in_start,
  input  logic [LANES*24-1:0] in_x,
  input  logic [LANES*24-1:0] in_y,
  input  logic [LANES*24-1:0] in_r,
  output logic                out_valid,
  output logic                out_start,
  output logic [LANES*24-1:0] out_x,
  output logic [LANES*24-1:0] out_y,
  output logic [LANES*16-1:0] out_phi
);

  // With one lane an R0 word holds two samples, one in each half, so the
  // pointers count samples and bit 0 selects the half.
  localparam int POINTER_WIDTH = (LANES == 1) ? 10 : 9;

  // R0 is read two stages before Delta leaves the CORDIC, so the registered
  // read word meets Delta and the loop closes in three edges.
  localparam int READ_STAGE  = 6;
  localparam int DELAY_DEPTH = 9;

  // ==========================================================================
  // Pipeline control
  // ==========================================================================

  logic [READ_STAGE+1:1] stage_valid;
  logic                  delta_valid;
  logic                  pipeline_enable;
  logic                  pipeline_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      out_valid   <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[READ_STAGE:1], in_valid};
      out_valid   <= delta_valid;
    end
  end

  assign pipeline_enable = in_valid || (|stage_valid) || delta_valid || out_valid;

  // The gated clock also drives the CORDIC valid bits, which are all 0
  // whenever it stops.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // ==========================================================================
  // Reference angle
  // ==========================================================================

  // Every lane carries the same valid bit, and lane 0's is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0] lane_delta_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]      delta [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_cordic
    logic signed [15:0] reference_i;
    logic signed [15:0] reference_q;

    assign reference_i = {{2{in_r[lane*24 + 11]}}, in_r[lane*24      +: 12], 2'b00};
    assign reference_q = {{2{in_r[lane*24 + 23]}}, in_r[lane*24 + 12 +: 12], 2'b00};

    // Magnitude and tag are not needed
    /* verilator lint_off PINCONNECTEMPTY */
    cordic_vector #(
      .WIDTH (16)
    ) u_cordic (
      .clk           (pipeline_clk),
      .rst_n         (rst_n),
      .in_valid      (in_valid),
      .in_x          (reference_i),
      .in_y          (reference_q),
      .in_tag        (1'b0),
      .out_valid     (lane_delta_valid[lane]),
      .out_angle     (delta[lane]),
      .out_magnitude (),
      .out_tag       ()
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  assign delta_valid = lane_delta_valid[0];

  // ==========================================================================
  // R0 history buffer
  // ==========================================================================

  logic                     write_enable;
  logic [3:0]               write_mask;
  logic [8:0]               write_address;
  logic [31:0]              write_data;
  logic                     read_enable;
  logic [8:0]               read_address;
  logic [31:0]              read_data;

  sram_512x32 u_r0 (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_mask    (write_mask),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // --------------------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------------------

  // The read pointer trails the word count by D samples. It reaches 0 at the
  // first word whose history lies after the restart.
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic                     history_ready;
  logic                     read_known;
  logic [8:7]               word_known;

  assign read_enable  = stage_valid[READ_STAGE];
  assign read_address = read_pointer[POINTER_WIDTH-1 -: 9];
  assign read_known   = history_ready || (read_pointer == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      history_ready <= 1'b0;
    end else if (restart) begin
      read_pointer  <= -POINTER_WIDTH'(cfg_d >> (LANES - 1));
      history_ready <= 1'b0;
    end else if (read_enable) begin
      read_pointer  <= read_pointer + 1'b1;
      history_ready <= read_known;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_known <= '0;
    end else begin
      word_known <= {word_known[7], read_known};
    end
  end

  // Read data register
  logic [31:0] read_word;

  always_ff @(posedge pipeline_clk) begin
    read_word <= read_data;
  end

  // --------------------------------------------------------------------------
  // Phase update
  // --------------------------------------------------------------------------

  logic [15:0]      prior [LANES];
  logic [LANES-1:0] prior_known;
  logic [15:0]      phi   [LANES];

  if (LANES == 1) begin : g_one_lane
    logic [8:7] read_half;

    always_ff @(posedge pipeline_clk) begin
      read_half <= {read_half[7], read_pointer[0]};
    end

    assign prior[0]       = read_half[8] ? read_word[31:16] : read_word[15:0];
    assign prior_known[0] = word_known[8];

  end else begin : g_two_lanes
    // With odd D the lane 0 history is lane 1 of the word read for the
    // previous word, so that half is kept.
    logic        odd_delay;
    logic [15:0] previous_high;
    logic        previous_known;

    assign odd_delay = cfg_d[0];

    always_ff @(posedge pipeline_clk) begin
      if (delta_valid) begin
        previous_high <= read_word[31:16];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        previous_known <= 1'b0;
      end else if (restart) begin
        previous_known <= 1'b0;
      end else if (delta_valid) begin
        previous_known <= word_known[8];
      end
    end

    always_comb begin
      if (odd_delay) begin
        prior[0]       = previous_high;
        prior[1]       = read_word[15:0];
        prior_known[0] = previous_known;
      end else begin
        prior[0]       = read_word[15:0];
        prior[1]       = read_word[31:16];
        prior_known[0] = word_known[8];
      end
      prior_known[1] = word_known[8];
    end
  end

  // History from before the restart counts as 0
  for (genvar lane = 0; lane < LANES; lane++) begin : g_phi
    always_ff @(posedge pipeline_clk) begin
      phi[lane] <= (prior_known[lane] ? prior[lane] : 16'd0) + delta[lane];
    end

    assign out_phi[lane*16 +: 16] = phi[lane];
  end

  // --------------------------------------------------------------------------
  // Write-back
  // --------------------------------------------------------------------------

  logic [POINTER_WIDTH-1:0] write_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (restart) begin
      write_pointer <= '0;
    end else if (out_valid) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  assign write_enable  = out_valid;
  assign write_address = write_pointer[POINTER_WIDTH-1 -: 9];

  if (LANES == 1) begin : g_one_lane_write
    assign write_mask = {{2{write_pointer[0]}}, {2{!write_pointer[0]}}};
    assign write_data = {out_phi, out_phi};
  end else begin : g_two_lanes_write
    assign write_mask = 4'b1111;
    assign write_data = out_phi;
  end

  // ==========================================================================
  // Phasor delay
  // ==========================================================================

  phasor_delay #(
    .LANES (LANES),
    .DEPTH (DELAY_DEPTH)
  ) u_phasor_delay (
    .clk       (pipeline_clk),
    .rst_n     (rst_n),
    .in_start  (in_start),
    .in_x      (in_x),
    .in_y      (in_y),
    .out_start (out_start),
    .out_x     (out_x),
    .out_y     (out_y)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  default clocking check_clock @(posedge clk);
  endclocking

  // Reset is read synchronously by the checks alone
  /* verilator lint_off SYNCASYNCNET */
  default disable iff (!rst_n);
  /* verilator lint_on SYNCASYNCNET */

  // R0 port collision
  assert property (!(read_enable && write_enable && read_address == write_address));

  // Loop latency of seven edges at most. The source address is the R0 word
  // that the write-back was computed from.
  logic [8:0] source_address;

  assign source_address = 9'((write_pointer - POINTER_WIDTH'(cfg_d >> (LANES - 1))) >> (POINTER_WIDTH - 9));

  assert property (write_enable |->
       ($past(read_enable, 1) && $past(read_address, 1) == source_address)
    || ($past(read_enable, 2) && $past(read_address, 2) == source_address)
    || ($past(read_enable, 3) && $past(read_address, 3) == source_address)
    || ($past(read_enable, 4) && $past(read_address, 4) == source_address)
    || ($past(read_enable, 5) && $past(read_address, 5) == source_address)
    || ($past(read_enable, 6) && $past(read_address, 6) == source_address)
    || ($past(read_enable, 7) && $past(read_address, 7) == source_address));

endmodule
