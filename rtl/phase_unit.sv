// ============================================================================
// phase_unit.sv
// Bin angle, amplitude and running phase unwrap
// ============================================================================

module phase_unit
  import demod_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 restart,
  input  logic                 in_valid,
  input  logic [BIN_WIDTH-1:0] in_index,
  input  logic                 in_first,
  input  logic                 in_last,
  input  logic [31:0]          in_i,
  input  logic [31:0]          in_q,
  input  logic                 accept_valid,
  input  logic [BIN_WIDTH-1:0] accept_index,
  input  logic                 stream_ready,
  output logic                 out_valid,
  output logic [BIN_WIDTH-1:0] out_index,
  output logic                 out_first,
  output logic                 out_last,
  output logic                 out_seed,
  output logic [31:0]          out_phi,
  output logic [31:0]          out_amp
);

  // Read issued two cycles ahead of the unwrap, which meets the vector output
  localparam int UNWRAP_STAGE = 8;
  localparam int READ_STAGE   = UNWRAP_STAGE - 2;

  // --------------------------------------------------------------------------
  // Angle and magnitude
  // --------------------------------------------------------------------------

  logic        vector_valid;
  logic [15:0] theta;
  logic [1:0]  vector_flags;

  // Bits 33:32 of the magnitude are always zero (A is below 2^31)
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0] magnitude;
  /* verilator lint_on UNUSEDSIGNAL */

  cordic_vector #(
    .WIDTH           (34),
    .TAG_WIDTH       (2),
    .STEPS_PER_STAGE (2)
  ) u_vector (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_x          ({{2{in_i[31]}}, in_i}),
    .in_y          ({{2{in_q[31]}}, in_q}),
    .in_tag        ({in_first, in_last}),
    .out_valid     (vector_valid),
    .out_angle     (theta),
    .out_magnitude (magnitude),
    .out_tag       (vector_flags)
  );

  // --------------------------------------------------------------------------
  // Bin index alongside the vector pipeline
  // --------------------------------------------------------------------------

  logic [UNWRAP_STAGE-1:1] stage_valid;
  logic [BIN_WIDTH-1:0]    stage_index [1:UNWRAP_STAGE];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[UNWRAP_STAGE-2:1], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      stage_index[1] <= in_index;
    end
    for (int stage = 2; stage <= UNWRAP_STAGE; stage++) begin
      if (stage_valid[stage-1]) begin
        stage_index[stage] <= stage_index[stage-1];
      end
    end
  end

  logic [BIN_WIDTH-1:0] read_index;
  logic [BIN_WIDTH-1:0] next_index;
  logic [BIN_WIDTH-1:0] unwrap_index;

  assign read_index   = stage_index[READ_STAGE];
  assign next_index   = stage_index[UNWRAP_STAGE-1];
  assign unwrap_index = stage_index[UNWRAP_STAGE];

  // --------------------------------------------------------------------------
  // Result history
  // --------------------------------------------------------------------------

  // The two results behind the output register may still be on their way
  // into a P memory when the next read of their word is issued.
  logic                 history1_valid;
  logic                 history1_deferred;
  logic [BIN_WIDTH-1:0] history1_index;
  logic [31:0]          history1_phi;
  logic [31:0]          history2_phi;

  logic [3:0] read_bank;
  logic       output_deferred;

  assign output_deferred = out_valid && read_bank[out_index[1:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history1_valid    <= 1'b0;
      history1_deferred <= 1'b0;
    end else begin
      history1_valid    <= out_valid;
      history1_deferred <= output_deferred;
    end
  end

  always_ff @(posedge clk) begin
    if (out_valid) begin
      history1_index <= out_index;
      history1_phi   <= out_phi;
    end
    if (history1_valid) begin
      history2_phi <= history1_phi;
    end
  end

  // --------------------------------------------------------------------------
  // P memories
  // --------------------------------------------------------------------------

  logic [3:0]  write_from_history;
  logic [3:0]  write_from_output;
  logic [31:0] read_data  [4];
  logic [31:0] phase_read [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic       enable;
    logic [8:0] address;

    assign read_bank[bank]          = stage_valid[READ_STAGE] && (read_index[1:0] == 2'(bank));
    assign write_from_history[bank] = history1_deferred && (history1_index[1:0] == 2'(bank));
    assign write_from_output[bank]  = out_valid && (out_index[1:0] == 2'(bank)) && !read_bank[bank];

    assign enable = read_bank[bank] || write_from_history[bank] || write_from_output[bank];

    always_comb begin
      if (read_bank[bank]) begin
        address = read_index[BIN_WIDTH-1:2];
      end else if (write_from_history[bank]) begin
        address = history1_index[BIN_WIDTH-1:2];
      end else begin
        address = out_index[BIN_WIDTH-1:2];
      end
    end

    sram_512x32_single u_memory (
      .clk        (clk),
      .enable     (enable),
      .write      (!read_bank[bank]),
      .address    (address),
      .write_data (write_from_history[bank] ? history1_phi : out_phi),
      .read_data  (read_data[bank])
    );

    // Read data is valid only after the falling edge
    always_ff @(posedge clk) begin
      phase_read[bank] <= read_data[bank];
    end
  end

  // --------------------------------------------------------------------------
  // Source of the previous Phi
  // --------------------------------------------------------------------------

  // Selected one stage ahead as a one-hot set, newest update first. The
  // output register is never a source: it would need two bins of one bank
  // in adjacent cycles.
  logic       match_history1;
  logic       match_history2;
  logic       from_history1;
  logic       from_history2;
  logic [3:0] from_bank;

  assign match_history1 = out_valid && (out_index == next_index);
  assign match_history2 = history1_valid && (history1_index == next_index);

  always_ff @(posedge clk) begin
    from_history1 <= match_history1;
    from_history2 <= !match_history1 && match_history2;
    for (int bank = 0; bank < 4; bank++) begin
      from_bank[bank] <= !match_history1 && !match_history2 && (next_index[1:0] == 2'(bank));
    end
  end

  // --------------------------------------------------------------------------
  // Seed count
  // --------------------------------------------------------------------------

  logic [N_WIDTH-1:0] seed_count;
  logic               accept_covers;

  // Beats written just before a stream reset are lost in its flush, so the
  // count starts again whenever the stream is not ready

  assign accept_covers = accept_valid && (accept_index >= unwrap_index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_count <= '0;
    end else if (restart || !stream_ready) begin
      seed_count <= '0;
    end else if (accept_valid && (N_WIDTH'(accept_index) >= seed_count)) begin
      seed_count <= N_WIDTH'(accept_index) + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Unwrap
  // --------------------------------------------------------------------------

  logic [31:0] phi_before;

  // Only the sign and half-turn bits of the difference are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] phase_step;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        turn_up;
  logic        turn_down;
  logic [15:0] turns;
  logic        seeded;

  always_comb begin
    phi_before = ({32{from_history1}} & history1_phi) | ({32{from_history2}} & history2_phi);
    for (int bank = 0; bank < 4; bank++) begin
      phi_before = phi_before | ({32{from_bank[bank]}} & phase_read[bank]);
    end
  end

  // Only the turn count changes, the new low half is theta itself
  assign phase_step = {1'b0, theta} - {1'b0, phi_before[15:0]};
  assign turn_up    = phase_step[16] && !phase_step[15];
  assign turn_down  = !phase_step[16] && phase_step[15];

  always_comb begin
    if (turn_up) begin
      turns = phi_before[31:16] + 1'b1;
    end else if (turn_down) begin
      turns = phi_before[31:16] - 1'b1;
    end else begin
      turns = phi_before[31:16];
    end
  end

  // The bin leaving the output register in this cycle may raise the seed count
  assign seeded = ({1'b0, unwrap_index} >= seed_count) && !accept_covers;

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= vector_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (vector_valid) begin
      out_index <= unwrap_index;
      out_first <= vector_flags[1];
      out_last  <= vector_flags[0];
      out_seed  <= seeded;
      out_phi   <= {seeded ? {16{theta[15]}} : turns, theta};
      out_amp   <= magnitude[31:0];
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // One held write per bank is enough only while bins of one bank are at
  // least two cycles apart.
  bank_read_spacing: assert property (
    @(posedge clk) disable iff (!rst_n)
    (read_bank & $past(read_bank)) == 4'b0
  );

  bank_write_single: assert property (
    @(posedge clk) disable iff (!rst_n)
    (write_from_history & (read_bank | write_from_output)) == 4'b0
  );

endmodule
