// ============================================================================
// phasor_delay.sv
// X, Y and trace start delay beside the phase tracker
// ============================================================================

module phasor_delay #(
  parameter int LANES = 2,
  parameter int DEPTH = 9
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_start,
  input  logic [LANES*24-1:0] in_x,
  input  logic [LANES*24-1:0] in_y,
  output logic                out_start,
  output logic [LANES*24-1:0] out_x,
  output logic [LANES*24-1:0] out_y
);

  logic [DEPTH-1:0]      start_delay;
  logic [LANES*48-1:0]   phasor [DEPTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[DEPTH-2:0], in_start};
    end
  end

  always_ff @(posedge clk) begin
    phasor[0] <= {in_y, in_x};
    for (int stage = 1; stage < DEPTH; stage++) begin
      phasor[stage] <= phasor[stage-1];
    end
  end

  assign out_start      = start_delay[DEPTH-1];
  assign {out_y, out_x} = phasor[DEPTH-1];

endmodule
