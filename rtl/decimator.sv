// ============================================================================
// decimator.sv
// Bin sums over K samples with trace framing
// ============================================================================

module decimator
  import demod_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 restart,
  input  logic [K_WIDTH-1:0]   cfg_k,
  input  logic [N_WIDTH-1:0]   cfg_n,
  input  logic                 in_valid,
  input  logic                 in_start,
  input  logic [LANES*48-1:0]  in_c,
  output logic                 bin_valid,
  output logic [BIN_WIDTH-1:0] bin_index,
  output logic                 bin_first,
  output logic                 bin_last,
  output logic [31:0]          bin_i,
  output logic [31:0]          bin_q
);

  // --------------------------------------------------------------------------
  // Sample and bin counters
  // --------------------------------------------------------------------------

  logic                 active;
  logic [K_WIDTH-1:0]   sample_count;
  logic [BIN_WIDTH-1:0] bin_count;

  logic last_sample;
  logic last_bin;
  logic end_lane0;
  logic end_lane1;
  logic take_lane0;
  logic take_lane1;

  assign last_sample = (sample_count == cfg_k - K_WIDTH'(1));
  assign last_bin    = ({1'b0, bin_count} == cfg_n - N_WIDTH'(1));

  // Lane 0 of a start word is sample 0 of bin 0, and K >= 4 means no bin
  // can end within that word.
  assign end_lane0  = !in_start & active & last_sample;
  assign take_lane0 = in_start | active;

  if (LANES == 2) begin : g_end_dual
    assign end_lane1  = !in_start & active & (sample_count == cfg_k - K_WIDTH'(2));
    assign take_lane1 = in_start | (active & !(end_lane0 & last_bin));
  end else begin : g_end_single
    assign end_lane1  = 1'b0;
    assign take_lane1 = 1'b0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active       <= 1'b0;
      sample_count <= '0;
      bin_count    <= '0;
    end else if (restart) begin
      active       <= 1'b0;
      sample_count <= '0;
      bin_count    <= '0;
    end else if (in_valid) begin
      if (in_start) begin
        active       <= 1'b1;
        sample_count <= K_WIDTH'(LANES);
        bin_count    <= '0;
      end else if (end_lane0 || end_lane1) begin
        if (last_bin) begin
          active <= 1'b0;
        end else begin
          sample_count <= {{(K_WIDTH-1){1'b0}}, end_lane0 & take_lane1};
          bin_count    <= bin_count + 1'b1;
        end
      end else if (active) begin
        sample_count <= sample_count + K_WIDTH'(LANES);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Addend selection
  // --------------------------------------------------------------------------

  logic                 add_valid;
  logic                 add_start;
  logic                 add_complete;
  logic                 add_last;
  logic [BIN_WIDTH-1:0] add_index;
  logic signed [24:0]   addend_i;
  logic signed [24:0]   addend_q;
  logic signed [23:0]   remainder_i;
  logic signed [23:0]   remainder_q;

  logic signed [23:0] lane0_i;
  logic signed [23:0] lane0_q;

  assign lane0_i = in_c[23:0];
  assign lane0_q = in_c[47:24];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_valid    <= 1'b0;
      add_start    <= 1'b0;
      add_complete <= 1'b0;
      add_last     <= 1'b0;
    end else begin
      add_valid    <= in_valid & take_lane0;
      add_start    <= in_valid & in_start;
      add_complete <= end_lane0 | end_lane1;
      add_last     <= last_bin;
    end
  end

  // A bin that ends on lane 0 leaves lane 1 as the first sample of the next
  if (LANES == 2) begin : g_addend_dual
    logic signed [23:0] lane1_i;
    logic signed [23:0] lane1_q;

    assign lane1_i = in_c[71:48];
    assign lane1_q = in_c[95:72];

    always_ff @(posedge clk) begin
      if (in_valid && take_lane0) begin
        add_index <= bin_count;
        if (end_lane0) begin
          addend_i <= 25'(lane0_i);
          addend_q <= 25'(lane0_q);
        end else begin
          addend_i <= 25'(lane0_i) + 25'(lane1_i);
          addend_q <= 25'(lane0_q) + 25'(lane1_q);
        end
        if (end_lane0 && take_lane1) begin
          remainder_i <= lane1_i;
          remainder_q <= lane1_q;
        end else begin
          remainder_i <= '0;
          remainder_q <= '0;
        end
      end
    end
  end else begin : g_addend_single
    always_ff @(posedge clk) begin
      if (in_valid && take_lane0) begin
        add_index <= bin_count;
        addend_i  <= 25'(lane0_i);
        addend_q  <= 25'(lane0_q);
      end
    end

    assign remainder_i = '0;
    assign remainder_q = '0;
  end

  // --------------------------------------------------------------------------
  // Accumulation
  // --------------------------------------------------------------------------

  logic signed [31:0] accumulator_i;
  logic signed [31:0] accumulator_q;
  logic signed [31:0] total_i;
  logic signed [31:0] total_q;
  logic               complete;

  // A start drops the partial bin of the trace it ends
  assign total_i  = (add_start ? 32'sd0 : accumulator_i) + 32'(addend_i);
  assign total_q  = (add_start ? 32'sd0 : accumulator_q) + 32'(addend_q);
  assign complete = add_valid & add_complete;

  always_ff @(posedge clk) begin
    if (add_valid) begin
      if (add_complete) begin
        accumulator_i <= 32'(remainder_i);
        accumulator_q <= 32'(remainder_q);
      end else begin
        accumulator_i <= total_i;
        accumulator_q <= total_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Held bin and output
  // --------------------------------------------------------------------------

  logic                 held_valid;
  logic                 held_flush;
  logic [BIN_WIDTH-1:0] held_index;
  logic [31:0]          held_i;
  logic [31:0]          held_q;

  logic release_last;
  logic release_held;
  logic release_direct;
  logic hold_new;

  // The held bin leaves with bin_last on a trace start, or one cycle after
  // it when bin N-1 came in behind it. Otherwise it leaves when the next
  // bin completes.
  assign release_last   = held_valid & (held_flush | (add_valid & add_start));
  assign release_held   = held_valid & complete;
  assign release_direct = !held_valid & complete & add_last;
  assign hold_new       = complete & (held_valid | !add_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_flush <= 1'b0;
      held_index <= '0;
    end else if (restart) begin
      held_valid <= 1'b0;
      held_flush <= 1'b0;
    end else if (hold_new) begin
      held_valid <= 1'b1;
      held_flush <= add_last;
      held_index <= add_index;
    end else if (release_last) begin
      held_valid <= 1'b0;
      held_flush <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_new) begin
      held_i <= total_i;
      held_q <= total_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
      bin_index <= '0;
      bin_first <= 1'b0;
      bin_last  <= 1'b0;
    end else if (restart) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= release_last | release_held | release_direct;
      if (release_last || release_held) begin
        bin_index <= held_index;
        bin_first <= (held_index == '0);
        bin_last  <= release_last;
      end else if (release_direct) begin
        bin_index <= add_index;
        bin_first <= (add_index == '0);
        bin_last  <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_last || release_held) begin
      bin_i <= held_i;
      bin_q <= held_q;
    end else if (release_direct) begin
      bin_i <= total_i;
      bin_q <= total_q;
    end
  end

endmodule
