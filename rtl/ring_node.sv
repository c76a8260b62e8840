// ============================================================================
// ring_node.sv
// Register ring node, register map and configuration shadow
// ============================================================================

module ring_node
  import demod_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [15:0]          ring_in_data,
  input  logic                 ring_in_valid,
  output logic [15:0]          ring_out_data,
  output logic                 ring_out_valid,
  input  logic                 fetch_req,
  output logic                 fetch_ack,
  output logic                 apply_flag,
  output logic [K_WIDTH-1:0]   shadow_k_hr,
  output logic [K_WIDTH-1:0]   shadow_k_lr,
  output logic [G_WIDTH-1:0]   shadow_g_hr,
  output logic [G_WIDTH-1:0]   shadow_g_lr,
  output logic [D_WIDTH-1:0]   shadow_d_hr,
  output logic [D_WIDTH-1:0]   shadow_d_lr,
  output logic [N_WIDTH-1:0]   shadow_n,
  input  logic                 status_rate,
  input  logic                 status_busy,
  input  logic                 status_ready,
  input  logic [15:0]          dropped_gray
);

  localparam logic [5:0]  NODE_ADDRESS = 6'd1;
  localparam logic [15:0] BLOCK_ID     = 16'hD301;

  // Register addresses
  localparam logic [7:0] ADDRESS_ID      = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS  = 8'h02;
  localparam logic [7:0] ADDRESS_DROPPED = 8'h03;
  localparam logic [7:0] ADDRESS_K_HR    = 8'h04;
  localparam logic [7:0] ADDRESS_K_LR    = 8'h05;
  localparam logic [7:0] ADDRESS_G_HR    = 8'h06;
  localparam logic [7:0] ADDRESS_G_LR    = 8'h07;
  localparam logic [7:0] ADDRESS_D_HR    = 8'h08;
  localparam logic [7:0] ADDRESS_D_LR    = 8'h09;
  localparam logic [7:0] ADDRESS_N       = 8'h0A;

  function automatic logic [15:0] clamp(input logic [15:0] value,
                                        input logic [15:0] least,
                                        input logic [15:0] most);
    if (value < least) begin
      return least;
    end else if (value > most) begin
      return most;
    end else begin
      return value;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Frames
  // --------------------------------------------------------------------------

  logic        header_next;
  logic        frame_mine;
  logic        frame_write;
  logic [7:0]  frame_register;
  logic        header_mine;
  logic        write_enable;
  logic [15:0] read_data;
  logic [15:0] forward_data;

  assign header_mine = !ring_in_data[15] && (ring_in_data[13:8] == NODE_ADDRESS);
  assign write_enable = ring_in_valid && !header_next && frame_mine && frame_write;

  always_comb begin
    if (header_next) begin
      forward_data = {ring_in_data[15] | header_mine, ring_in_data[14:0]};
    end else if (frame_mine && !frame_write) begin
      forward_data = read_data;
    end else begin
      forward_data = ring_in_data;
    end
  end

  // After reset the first word taken is a header
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_next <= 1'b1;
      frame_mine <= 1'b0;
      frame_write <= 1'b0;
      frame_register <= 8'h00;
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (ring_in_valid) begin
        header_next <= !header_next;
        if (header_next) begin
          frame_mine <= header_mine;
          frame_write <= ring_in_data[14];
          frame_register <= ring_in_data[7:0];
        end
      end
    end
  end

  // Qualified by ring_out_valid downstream
  always_ff @(posedge clk) begin
    ring_out_data <= forward_data;
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  logic [K_WIDTH-1:0] k_hr;
  logic [K_WIDTH-1:0] k_lr;
  logic [G_WIDTH-1:0] g_hr;
  logic [G_WIDTH-1:0] g_lr;
  logic [D_WIDTH-1:0] d_hr;
  logic [D_WIDTH-1:0] d_lr;
  logic [N_WIDTH-1:0] n;
  logic [K_WIDTH-1:0] k_written;
  logic [G_WIDTH-1:0] g_written;
  logic [D_WIDTH-1:0] d_written;
  logic [N_WIDTH-1:0] n_written;

  assign k_written = K_WIDTH'(clamp(ring_in_data, 16'd4, 16'd256));
  assign g_written = G_WIDTH'(clamp(ring_in_data, 16'd4, 16'd512));
  assign d_written = D_WIDTH'(clamp(ring_in_data, 16'd16, 16'd1000));
  assign n_written = N_WIDTH'(clamp(ring_in_data, 16'd1, 16'd2048));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      k_hr <= K_WIDTH'(16'h0010);
      k_lr <= K_WIDTH'(16'h000C);
      g_hr <= G_WIDTH'(16'h0040);
      g_lr <= G_WIDTH'(16'h002C);
      d_hr <= D_WIDTH'(16'h0040);
      d_lr <= D_WIDTH'(16'h002C);
      n <= N_WIDTH'(16'h0100);
    end else if (write_enable) begin
      case (frame_register)
        ADDRESS_K_HR: k_hr <= k_written;
        ADDRESS_K_LR: k_lr <= k_written;
        ADDRESS_G_HR: g_hr <= g_written;
        ADDRESS_G_LR: g_lr <= g_written;
        ADDRESS_D_HR: d_hr <= d_written;
        ADDRESS_D_LR: d_lr <= d_written;
        ADDRESS_N:    n <= n_written;
        default:      ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Configuration transfer
  // --------------------------------------------------------------------------

  logic request_synced;
  logic request_seen;
  logic capture;
  logic apply_written;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fetch_req),
    .q     (request_synced)
  );

  assign capture = request_synced && !request_seen;
  assign apply_written = write_enable && (frame_register == ADDRESS_CONTROL) && ring_in_data[0];

  // A write in the capture cycle keeps the flag, so a second restart follows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      apply_flag <= 1'b0;
    end else begin
      request_seen <= request_synced;
      if (apply_written) begin
        apply_flag <= 1'b1;
      end else if (capture) begin
        apply_flag <= 1'b0;
      end
    end
  end

  assign fetch_ack = request_seen;

  // Not reset, so that a ring reset during a transfer leaves the held copy
  // in place until the request is taken again
  always_ff @(posedge clk) begin
    if (capture) begin
      shadow_k_hr <= k_hr;
      shadow_k_lr <= k_lr;
      shadow_g_hr <= g_hr;
      shadow_g_lr <= g_lr;
      shadow_d_hr <= d_hr;
      shadow_d_lr <= d_lr;
      shadow_n <= n;
    end
  end

  // --------------------------------------------------------------------------
  // Status and dropped count
  // --------------------------------------------------------------------------

  logic        rate_synced;
  logic        busy_synced;
  logic        ready_synced;
  logic [15:0] dropped_gray_synced;
  logic [15:0] dropped;

  sync_2ff u_rate_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_rate),
    .q     (rate_synced)
  );

  sync_2ff u_busy_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_busy),
    .q     (busy_synced)
  );

  sync_2ff u_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_ready),
    .q     (ready_synced)
  );

  for (genvar position = 0; position < 16; position++) begin : g_dropped_sync
    sync_2ff u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (dropped_gray[position]),
      .q     (dropped_gray_synced[position])
    );
  end

  // Gray to binary
  assign dropped[15] = dropped_gray_synced[15];

  for (genvar position = 0; position < 15; position++) begin : g_dropped_binary
    assign dropped[position] = dropped[position+1] ^ dropped_gray_synced[position];
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  always_comb begin
    case (frame_register)
      ADDRESS_ID:      read_data = BLOCK_ID;
      ADDRESS_CONTROL: read_data = {15'd0, apply_flag};
      ADDRESS_STATUS:  read_data = {13'd0, ready_synced, busy_synced, rate_synced};
      ADDRESS_DROPPED: read_data = dropped;
      ADDRESS_K_HR:    read_data = 16'(k_hr);
      ADDRESS_K_LR:    read_data = 16'(k_lr);
      ADDRESS_G_HR:    read_data = 16'(g_hr);
      ADDRESS_G_LR:    read_data = 16'(g_lr);
      ADDRESS_D_HR:    read_data = 16'(d_hr);
      ADDRESS_D_LR:    read_data = 16'(d_lr);
      ADDRESS_N:       read_data = 16'(n);
      default:         read_data = 16'd0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  // Shadow held while the request is high
  assert property (@(posedge clk) disable iff (!rst_n)
                   request_seen |=> $stable({shadow_k_hr, shadow_k_lr, shadow_g_hr, shadow_g_lr,
                                             shadow_d_hr, shadow_d_lr, shadow_n}));

  // Every word leaves one cycle later
  assert property (@(posedge clk) disable iff (!rst_n) ring_out_valid == $past(ring_in_valid && rst_n));
`endif

endmodule
