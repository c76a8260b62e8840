// ============================================================================
// gauge_diff.sv
// Gauge differentiator, phasor products and phase difference
// ============================================================================

module gauge_diff
  import demod_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 restart,
  input  logic [G_WIDTH-1:0]   cfg_g,
  input  logic                 in_valid,
  input  logic                 in_start,
  input  logic [LANES*24-1:0]  in_x,
  input  logic [LANES*24-1:0]  in_y,
  input  logic [LANES*16-1:0]  in_phi,
  output logic                 out_valid,
  output logic                 out_start,
  output logic [LANES*50-1:0]  out_px,
  output logic [LANES*50-1:0]  out_py,
  output logic [LANES*16-1:0]  out_psi
);

  // With one lane the two memory pairs form one 512-word buffer
  localparam int ADDRESS_WIDTH = (LANES == 2) ? 8 : 9;

  // --------------------------------------------------------------------------
  // Pipeline clock gate
  // --------------------------------------------------------------------------

  logic write_valid;
  logic read_valid;
  logic partial_valid;
  logic pipe_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (in_valid | write_valid | read_valid | partial_valid),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // --------------------------------------------------------------------------
  // Addresses and masks
  // --------------------------------------------------------------------------

  // Read offset in words, per memory pair
  logic [ADDRESS_WIDTH:0] offset [LANES];

  if (LANES == 2) begin : g_offset_dual
    assign offset[0] = cfg_g[G_WIDTH-1:1];
    assign offset[1] = cfg_g[G_WIDTH-1:1] + {{(G_WIDTH-2){1'b0}}, cfg_g[0]};
  end else begin : g_offset_single
    assign offset[0] = cfg_g;
  end

  logic [ADDRESS_WIDTH-1:0] write_pointer;
  logic [ADDRESS_WIDTH-1:0] next_write_pointer;
  logic [ADDRESS_WIDTH:0]   word_count;
  logic [ADDRESS_WIDTH-1:0] read_pointer [LANES];
  logic [LANES-1:0]         primed;

  always_comb begin
    if (restart) begin
      next_write_pointer = '0;
    end else if (in_valid) begin
      next_write_pointer = write_pointer + 1'b1;
    end else begin
      next_write_pointer = write_pointer;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      word_count    <= '0;
    end else begin
      write_pointer <= next_write_pointer;
      if (restart) begin
        word_count <= '0;
      end else if (in_valid && !word_count[ADDRESS_WIDTH]) begin
        word_count <= word_count + 1'b1;
      end
    end
  end

  // The read of sample n-G is issued as sample n arrives, one cycle ahead of
  // the write of sample n. At the largest G both use one address, and this
  // order keeps the read and the write in different cycles.
  for (genvar pair = 0; pair < LANES; pair++) begin : g_pointer
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pointer[pair] <= '0;
      end else begin
        read_pointer[pair] <= next_write_pointer - offset[pair][ADDRESS_WIDTH-1:0];
      end
    end

    // Sample n-G exists since the restart
    assign primed[pair] = (word_count >= offset[pair]);
  end

  // --------------------------------------------------------------------------
  // Write stage
  // --------------------------------------------------------------------------

  logic                     write_start;
  logic [ADDRESS_WIDTH-1:0] write_address;
  logic [LANES-1:0]         write_primed;
  logic                     write_select;
  logic [LANES*24-1:0]      write_x;
  logic [LANES*24-1:0]      write_y;
  logic [LANES*16-1:0]      write_phi;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid   <= 1'b0;
      write_start   <= 1'b0;
      write_address <= '0;
      write_primed  <= '0;
      write_select  <= 1'b0;
    end else begin
      write_valid   <= in_valid;
      write_start   <= in_valid & in_start;
      write_address <= write_pointer;
      write_primed  <= primed;
      write_select  <= read_pointer[0][ADDRESS_WIDTH-1];
    end
  end

  always_ff @(posedge pipe_clk) begin
    write_x   <= in_x;
    write_y   <= in_y;
    write_phi <= in_phi;
  end

  // --------------------------------------------------------------------------
  // Memories G0 to G3
  // --------------------------------------------------------------------------

  logic        memory_write_enable  [4];
  logic [7:0]  memory_write_address [4];
  logic [31:0] memory_write_data    [4];
  logic        memory_read_enable   [4];
  logic [7:0]  memory_read_address  [4];
  logic [31:0] memory_read_data     [4];
  logic [31:0] read_word            [4];

  // Even memories hold X and phi[7:0], odd memories Y and phi[15:8]
  for (genvar memory = 0; memory < 4; memory++) begin : g_memory
    localparam int PAIR = memory / 2;
    localparam int LANE = (LANES == 2) ? PAIR : 0;

    if (memory % 2 == 0) begin : g_x
      assign memory_write_data[memory] = {write_phi[16*LANE +: 8], write_x[24*LANE +: 24]};
    end else begin : g_y
      assign memory_write_data[memory] = {write_phi[16*LANE+8 +: 8], write_y[24*LANE +: 24]};
    end

    if (LANES == 2) begin : g_dual
      assign memory_write_enable[memory]  = write_valid;
      assign memory_write_address[memory] = write_address;
      assign memory_read_enable[memory]   = in_valid;
      assign memory_read_address[memory]  = read_pointer[PAIR];
    end else begin : g_chained
      assign memory_write_enable[memory]  = write_valid & (write_address[8] == PAIR[0]);
      assign memory_write_address[memory] = write_address[7:0];
      assign memory_read_enable[memory]   = in_valid & (read_pointer[0][8] == PAIR[0]);
      assign memory_read_address[memory]  = read_pointer[0][7:0];
    end

    sram_256x32 u_memory (
      .clk           (clk),
      .write_enable  (memory_write_enable[memory]),
      .write_address (memory_write_address[memory]),
      .write_data    (memory_write_data[memory]),
      .read_enable   (memory_read_enable[memory]),
      .read_address  (memory_read_address[memory]),
      .read_data     (memory_read_data[memory])
    );

    // Port collision
    /* verilator lint_off SYNCASYNCNET */
    assert property (@(posedge clk) disable iff (!rst_n)
      !(memory_write_enable[memory] && memory_read_enable[memory] &&
        memory_write_address[memory] == memory_read_address[memory]));
    /* verilator lint_on SYNCASYNCNET */
  end

  // --------------------------------------------------------------------------
  // Read stage
  // --------------------------------------------------------------------------

  logic                read_start;
  logic [LANES-1:0]    read_primed;
  logic [LANES*24-1:0] current_x;
  logic [LANES*24-1:0] current_y;
  logic [LANES*16-1:0] current_phi;

  // Pair holding sample n-G, needed with one lane only
  /* verilator lint_off UNUSEDSIGNAL */
  logic                read_select;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      read_start  <= 1'b0;
      read_primed <= '0;
      read_select <= 1'b0;
    end else begin
      read_valid  <= write_valid;
      read_start  <= write_start;
      read_primed <= write_primed;
      read_select <= write_select;
    end
  end

  always_ff @(posedge pipe_clk) begin
    current_x   <= write_x;
    current_y   <= write_y;
    current_phi <= write_phi;
  end

  // Read data registers beside the macros
  always_ff @(posedge pipe_clk) begin
    for (int memory = 0; memory < 4; memory++) begin
      read_word[memory] <= memory_read_data[memory];
    end
  end

  // --------------------------------------------------------------------------
  // Products and phase difference
  // --------------------------------------------------------------------------

  logic partial_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_start <= 1'b0;
      out_valid     <= 1'b0;
      out_start     <= 1'b0;
    end else begin
      partial_valid <= read_valid;
      partial_start <= read_start;
      out_valid     <= partial_valid;
      out_start     <= partial_start;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        source;
    logic        mask;
    logic [23:0] previous [2];
    logic [23:0] current  [2];
    logic [15:0] previous_phi;
    logic [15:0] partial_psi;
    logic [15:0] psi;

    // With odd G in two lanes, sample n-G sits in the other lane's pair
    if (LANES == 2) begin : g_source_dual
      assign source = (lane == 1) ^ cfg_g[0];
      assign mask   = read_primed[source];
    end else begin : g_source_single
      assign source = read_select;
      assign mask   = read_primed[0];
    end

    assign current[0]   = current_x[24*lane +: 24];
    assign current[1]   = current_y[24*lane +: 24];
    assign previous[0]  = read_word[2*source][23:0] & {24{mask}};
    assign previous[1]  = read_word[2*source+1][23:0] & {24{mask}};
    assign previous_phi = {read_word[2*source+1][31:24], read_word[2*source][31:24]} & {16{mask}};

    always_ff @(posedge pipe_clk) begin
      partial_psi <= current_phi[16*lane +: 16] - previous_phi;
      psi         <= partial_psi;
    end

    assign out_psi[16*lane +: 16] = psi;

    // One complex product per polarization, z(n) conj z(n-G)
    for (genvar polarization = 0; polarization < 2; polarization++) begin : g_polarization
      logic signed [17:0] factor       [4];
      logic        [11:0] operand      [4];
      logic signed [17:0] partial_high [4];
      logic signed [17:0] partial_low  [4];
      logic signed [24:0] real_part;
      logic signed [24:0] imag_part;
      logic        [49:0] product;

      // I1 I0, Q1 Q0, Q1 I0, I1 Q0
      assign factor[0]  = 18'($signed(current[polarization][11:0]));
      assign operand[0] = previous[polarization][11:0];
      assign factor[1]  = 18'($signed(current[polarization][23:12]));
      assign operand[1] = previous[polarization][23:12];
      assign factor[2]  = 18'($signed(current[polarization][23:12]));
      assign operand[2] = previous[polarization][11:0];
      assign factor[3]  = 18'($signed(current[polarization][11:0]));
      assign operand[3] = previous[polarization][23:12];

      // Each multiplier is split on the delayed operand into a signed upper
      // and an unsigned lower 6-bit half, one half-product per register.
      always_ff @(posedge pipe_clk) begin
        for (int multiplier = 0; multiplier < 4; multiplier++) begin
          partial_high[multiplier] <= factor[multiplier] * 18'($signed(operand[multiplier][11:6]));
          partial_low[multiplier]  <= factor[multiplier] * $signed({12'd0, operand[multiplier][5:0]});
        end
      end

      assign real_part = (25'(partial_high[0]) <<< 6) + 25'(partial_low[0])
                       + (25'(partial_high[1]) <<< 6) + 25'(partial_low[1]);
      assign imag_part = (25'(partial_high[2]) <<< 6) + 25'(partial_low[2])
                       - (25'(partial_high[3]) <<< 6) - 25'(partial_low[3]);

      always_ff @(posedge pipe_clk) begin
        product <= {imag_part, real_part};
      end
    end

    assign out_px[50*lane +: 50] = g_polarization[0].product;
    assign out_py[50*lane +: 50] = g_polarization[1].product;
  end

endmodule
