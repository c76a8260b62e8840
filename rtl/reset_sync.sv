// ============================================================================
// reset_sync.sv
// Reset synchronizer with scan bypass
// ============================================================================

module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic released_n;

  if (STAGES >= 2) begin : g_synchronizer
    logic stage_n [STAGES-1];

    sync_2ff u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (1'b1),
      .q     (stage_n[0])
    );

    for (genvar stage = 1; stage < STAGES - 1; stage++) begin : g_stage
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          stage_n[stage] <= 1'b0;
        end else begin
          stage_n[stage] <= stage_n[stage-1];
        end
      end
    end

    assign released_n = stage_n[STAGES-2];
  end else begin : g_retime
    // Input already synchronous, retimed once
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        released_n <= 1'b0;
      end else begin
        released_n <= 1'b1;
      end
    end
  end

  assign rst_out_n = scan_mode ? rst_n : released_n;

endmodule
