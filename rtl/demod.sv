// ============================================================================
// demod.sv
// Coherent phase demodulator, top level
// ============================================================================

module demod #(
  parameter int LANES = 2
) (
  // Converter side
  input  logic         clk_hr,
  input  logic         clk_lr,
  input  logic         scan_clk,
  input  logic         rate_sel,
  input  logic         sample_rst_n,
  input  logic [143:0] adc_data,
  input  logic         adc_valid,
  input  logic         adc_trace_start,

  // Stream output
  input  logic         clk_sys,
  input  logic         sys_rst_n,
  output logic [63:0]  m_axis_tdata,
  output logic [3:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  // Register ring
  input  logic         clk_ring,
  input  logic         ring_rst_n,
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_valid,

  // Test
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  import demod_pkg::*;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic       clk_sample;
  logic [1:0] leg_start_toggle;
  logic       leg_rate;

  clock_mux u_clock_mux (
    .clk_hr           (clk_hr),
    .clk_lr           (clk_lr),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .rate_sel         (rate_sel),
    .rst_n            (sample_rst_n),
    .clk_out          (clk_sample),
    .leg_start_toggle (leg_start_toggle),
    .leg_rate         (leg_rate)
  );

  logic       sample_rst_sync_n;
  logic       port_rst_n;
  logic [3:0] ramp_rst_n;
  logic       body_rst_n;
  logic       sys_rst_sync_n;
  logic       ring_rst_sync_n;

  reset_sync #(.STAGES(2)) u_sample_reset (
    .clk       (clk_sample),
    .rst_n     (sample_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (sample_rst_sync_n)
  );

  // The release climbs the clock ramp one latency region per cycle, from
  // the port registers to the body, so that every recovery and removal
  // path joins neighbouring regions
  reset_sync #(.STAGES(1)) u_input_reset (
    .clk       (clk_sample),
    .rst_n     (sample_rst_sync_n),
    .scan_mode (scan_mode),
    .rst_out_n (port_rst_n)
  );

  reset_sync #(.STAGES(1)) u_ramp0_reset (
    .clk       (clk_sample),
    .rst_n     (port_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (ramp_rst_n[0])
  );

  reset_sync #(.STAGES(1)) u_ramp1_reset (
    .clk       (clk_sample),
    .rst_n     (ramp_rst_n[0]),
    .scan_mode (scan_mode),
    .rst_out_n (ramp_rst_n[1])
  );

  reset_sync #(.STAGES(1)) u_ramp2_reset (
    .clk       (clk_sample),
    .rst_n     (ramp_rst_n[1]),
    .scan_mode (scan_mode),
    .rst_out_n (ramp_rst_n[2])
  );

  reset_sync #(.STAGES(1)) u_ramp3_reset (
    .clk       (clk_sample),
    .rst_n     (ramp_rst_n[2]),
    .scan_mode (scan_mode),
    .rst_out_n (ramp_rst_n[3])
  );

  reset_sync #(.STAGES(1)) u_body_reset (
    .clk       (clk_sample),
    .rst_n     (ramp_rst_n[3]),
    .scan_mode (scan_mode),
    .rst_out_n (body_rst_n)
  );

  reset_sync #(.STAGES(2)) u_sys_reset (
    .clk       (clk_sys),
    .rst_n     (sys_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (sys_rst_sync_n)
  );

  reset_sync #(.STAGES(2)) u_ring_reset (
    .clk       (clk_ring),
    .rst_n     (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (ring_rst_sync_n)
  );

  // --------------------------------------------------------------------------
  // Scan shift enable
  // --------------------------------------------------------------------------

  // scan_en acts only in scan mode. Layout roots the SCE tree of the scan
  // flops at this gate, so it is a kit cell with a fixed name.
  logic scan_shift_en;

  sky130_fd_sc_hd__and2_4 u_scan_enable_gate (
    .A (scan_mode),
    .B (scan_en),
    .X (scan_shift_en)
  );

  // --------------------------------------------------------------------------
  // Restart and configuration
  // --------------------------------------------------------------------------

  logic                 hold;
  logic                 restart;
  logic                 busy;
  logic [K_WIDTH-1:0]   cfg_k;
  logic [G_WIDTH-1:0]   cfg_g;
  logic [D_WIDTH-1:0]   cfg_d;
  logic [N_WIDTH-1:0]   cfg_n;
  logic                 cfg_rate;

  logic                 fetch_req;
  logic                 fetch_ack;
  logic                 apply_flag;
  logic [K_WIDTH-1:0]   shadow_k_hr;
  logic [K_WIDTH-1:0]   shadow_k_lr;
  logic [G_WIDTH-1:0]   shadow_g_hr;
  logic [G_WIDTH-1:0]   shadow_g_lr;
  logic [D_WIDTH-1:0]   shadow_d_hr;
  logic [D_WIDTH-1:0]   shadow_d_lr;
  logic [N_WIDTH-1:0]   shadow_n;

  logic                 stream_ready;
  logic [15:0]          dropped_gray;

  restart_control u_restart_control (
    .clk              (clk_sample),
    .rst_n            (body_rst_n),
    .leg_start_toggle (leg_start_toggle),
    .leg_rate         (leg_rate),
    .apply_flag       (apply_flag),
    .fetch_req        (fetch_req),
    .fetch_ack        (fetch_ack),
    .shadow_k_hr      (shadow_k_hr),
    .shadow_k_lr      (shadow_k_lr),
    .shadow_g_hr      (shadow_g_hr),
    .shadow_g_lr      (shadow_g_lr),
    .shadow_d_hr      (shadow_d_hr),
    .shadow_d_lr      (shadow_d_lr),
    .shadow_n         (shadow_n),
    .hold             (hold),
    .restart          (restart),
    .busy             (busy),
    .cfg_k            (cfg_k),
    .cfg_g            (cfg_g),
    .cfg_d            (cfg_d),
    .cfg_n            (cfg_n),
    .cfg_rate         (cfg_rate)
  );

  ring_node u_ring_node (
    .clk            (clk_ring),
    .rst_n          (ring_rst_sync_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .fetch_req      (fetch_req),
    .fetch_ack      (fetch_ack),
    .apply_flag     (apply_flag),
    .shadow_k_hr    (shadow_k_hr),
    .shadow_k_lr    (shadow_k_lr),
    .shadow_g_hr    (shadow_g_hr),
    .shadow_g_lr    (shadow_g_lr),
    .shadow_d_hr    (shadow_d_hr),
    .shadow_d_lr    (shadow_d_lr),
    .shadow_n       (shadow_n),
    .status_rate    (cfg_rate),
    .status_busy    (busy),
    .status_ready   (stream_ready),
    .dropped_gray   (dropped_gray)
  );

  // --------------------------------------------------------------------------
  // Datapath
  // --------------------------------------------------------------------------

  logic                  in_valid;
  logic                  in_start;
  logic [LANES*24-1:0]   in_x;
  logic [LANES*24-1:0]   in_y;
  logic [LANES*24-1:0]   in_r;

  input_stage #(.LANES(LANES)) u_input_stage (
    .clk             (clk_sample),
    .port_rst_n      (port_rst_n),
    .ramp_rst_n      (ramp_rst_n),
    .hold            (hold),
    .restart         (restart),
    .cfg_d           (cfg_d),
    .cfg_g           (cfg_g),
    .adc_data        (adc_data),
    .adc_valid       (adc_valid),
    .adc_trace_start (adc_trace_start),
    .out_valid       (in_valid),
    .out_start       (in_start),
    .out_x           (in_x),
    .out_y           (in_y),
    .out_r           (in_r)
  );

  logic                  tr_valid;
  logic                  tr_start;
  logic [LANES*24-1:0]   tr_x;
  logic [LANES*24-1:0]   tr_y;
  logic [LANES*16-1:0]   tr_phi;

  ref_tracker #(.LANES(LANES)) u_ref_tracker (
    .clk       (clk_sample),
    .rst_n     (body_rst_n),
    .scan_en   (scan_shift_en),
    .restart   (restart),
    .cfg_d     (cfg_d),
    .in_valid  (in_valid),
    .in_start  (in_start),
    .in_x      (in_x),
    .in_y      (in_y),
    .in_r      (in_r),
    .out_valid (tr_valid),
    .out_start (tr_start),
    .out_x     (tr_x),
    .out_y     (tr_y),
    .out_phi   (tr_phi)
  );

  logic                  gd_valid;
  logic                  gd_start;
  logic [LANES*50-1:0]   gd_px;
  logic [LANES*50-1:0]   gd_py;
  logic [LANES*16-1:0]   gd_psi;

  gauge_diff #(.LANES(LANES)) u_gauge_diff (
    .clk       (clk_sample),
    .rst_n     (body_rst_n),
    .scan_en   (scan_shift_en),
    .restart   (restart),
    .cfg_g     (cfg_g),
    .in_valid  (tr_valid),
    .in_start  (tr_start),
    .in_x      (tr_x),
    .in_y      (tr_y),
    .in_phi    (tr_phi),
    .out_valid (gd_valid),
    .out_start (gd_start),
    .out_px    (gd_px),
    .out_py    (gd_py),
    .out_psi   (gd_psi)
  );

  logic                  cb_valid;
  logic                  cb_start;
  logic [LANES*48-1:0]   cb_c;

  combiner #(.LANES(LANES)) u_combiner (
    .clk       (clk_sample),
    .rst_n     (body_rst_n),
    .in_valid  (gd_valid),
    .in_start  (gd_start),
    .in_px     (gd_px),
    .in_py     (gd_py),
    .in_psi    (gd_psi),
    .out_valid (cb_valid),
    .out_start (cb_start),
    .out_c     (cb_c)
  );

  logic                  bin_valid;
  logic [BIN_WIDTH-1:0]  bin_index;
  logic                  bin_first;
  logic                  bin_last;
  logic [31:0]           bin_i;
  logic [31:0]           bin_q;

  decimator #(.LANES(LANES)) u_decimator (
    .clk       (clk_sample),
    .rst_n     (body_rst_n),
    .restart   (restart),
    .cfg_k     (cfg_k),
    .cfg_n     (cfg_n),
    .in_valid  (cb_valid),
    .in_start  (cb_start),
    .in_c      (cb_c),
    .bin_valid (bin_valid),
    .bin_index (bin_index),
    .bin_first (bin_first),
    .bin_last  (bin_last),
    .bin_i     (bin_i),
    .bin_q     (bin_q)
  );

  logic                  pu_valid;
  logic [BIN_WIDTH-1:0]  pu_index;
  logic                  pu_first;
  logic                  pu_last;
  logic                  pu_seed;
  logic [31:0]           pu_phi;
  logic [31:0]           pu_amp;
  logic                  accept_valid;
  logic [BIN_WIDTH-1:0]  accept_index;

  phase_unit u_phase_unit (
    .clk          (clk_sample),
    .rst_n        (body_rst_n),
    .restart      (restart),
    .in_valid     (bin_valid),
    .in_index     (bin_index),
    .in_first     (bin_first),
    .in_last      (bin_last),
    .in_i         (bin_i),
    .in_q         (bin_q),
    .accept_valid (accept_valid),
    .accept_index (accept_index),
    .stream_ready (stream_ready),
    .out_valid    (pu_valid),
    .out_index    (pu_index),
    .out_first    (pu_first),
    .out_last     (pu_last),
    .out_seed     (pu_seed),
    .out_phi      (pu_phi),
    .out_amp      (pu_amp)
  );

  stream_fifo u_stream_fifo (
    .clk_sample    (clk_sample),
    .sample_rst_n  (body_rst_n),
    .clk_sys       (clk_sys),
    .sys_rst_n     (sys_rst_sync_n),
    .restart       (restart),
    .cfg_rate      (cfg_rate),
    .in_valid      (pu_valid),
    .in_index      (pu_index),
    .in_first      (pu_first),
    .in_last       (pu_last),
    .in_seed       (pu_seed),
    .in_phi        (pu_phi),
    .in_amp        (pu_amp),
    .accept_valid  (accept_valid),
    .accept_index  (accept_index),
    .dropped_gray  (dropped_gray),
    .ready         (stream_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // --------------------------------------------------------------------------
  // Scan outputs
  // --------------------------------------------------------------------------

  // Chain tails are joined when the chains are stitched
  for (genvar chain = 0; chain < 8; chain++) begin : g_scan_out
    scan_out_gate u_gate (
      .scan_mode  (scan_mode),
      .chain_tail (1'b0),
      .scan_out   (scan_out[chain])
    );
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  // Outside scan mode each region leaves reset one cycle after the region
  // before it, from the synchronizer up to the body
  logic [6:0] release_order;

  assign release_order = {body_rst_n, ramp_rst_n, port_rst_n, sample_rst_sync_n};

  for (genvar region = 1; region < 7; region++) begin : g_release_order
    assert property (@(posedge clk_sample) disable iff (scan_mode)
                     $rose(release_order[region]) |-> $past(release_order[region-1]));
  end
`endif

endmodule
