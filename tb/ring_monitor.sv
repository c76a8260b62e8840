// ============================================================================
// ring_monitor.sv
// Checks forwarding and replies of the register ring node
// ============================================================================

module ring_monitor (
  input  logic        clk_ring,
  input  logic        ring_rst_n,
  input  logic [15:0] in_data,
  input  logic        in_valid,
  input  logic [15:0] out_data,
  input  logic        out_valid
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [5:0] NODE = 6'd1;

  // ==========================================================================
  // Register image
  // ==========================================================================

  logic [15:0] image [0:10];

  int  errors        = 0;
  int  forwarded     = 0;
  int  replies       = 0;
  int  applies       = 0;
  logic [15:0] reply = '0;
  bit  enabled       = 0;

  function automatic void report(input string text);
    errors++;
    $display("ERROR %0.3f ns ring: %s", $realtime, text);
    if (errors >= 10) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void reset_image();
    image[0]  = 16'hD301;
    image[1]  = 16'h0000;
    image[2]  = 16'h0000;
    image[3]  = 16'h0000;
    image[4]  = 16'h0010;
    image[5]  = 16'h000C;
    image[6]  = 16'h0040;
    image[7]  = 16'h002C;
    image[8]  = 16'h0040;
    image[9]  = 16'h002C;
    image[10] = 16'h0100;
  endfunction

  function automatic logic [15:0] clamp(logic [7:0] address, logic [15:0] value);
    logic [15:0] least;
    logic [15:0] most;
    case (address)
      8'h04, 8'h05: begin least = 4;  most = 256;  end
      8'h06, 8'h07: begin least = 4;  most = 512;  end
      8'h08, 8'h09: begin least = 16; most = 1000; end
      default:      begin least = 1;  most = 2048; end
    endcase
    if (value < least)
      return least;
    if (value > most)
      return most;
    return value;
  endfunction

  // ==========================================================================
  // Word by word
  // ==========================================================================

  initial
    reset_image();

  bit          header_next   = 1;
  bit          addressed     = 0;
  bit          writing       = 0;
  logic [7:0]  address       = '0;
  int          edges         = 0;
  bit          expect_valid  = 0;
  bit          expect_reply  = 0;
  logic [15:0] expect_data   = '0;
  logic [15:0] expect_mask   = '0;
  logic [15:0] expect_input  = '0;

  always @(negedge ring_rst_n) begin
    reset_image();
    header_next = 1;
    expect_valid = 0;
    expect_reply = 0;
    edges = 0;
    #0.5;
    if (enabled && out_valid !== 1'b0)
      report("ring_out_valid did not fall at once with ring_rst_n");
  end

  always @(posedge clk_ring) begin
    if (enabled) begin

      // Output of the previous edge
      if (ring_rst_n !== 1'b1 || !expect_valid) begin
        if (out_valid !== 1'b0)
          report($sformatf("ring_out_valid high with %h where no word was due", out_data));
      end else if (out_valid !== 1'b1) begin
        report($sformatf("word %h was not forwarded", expect_input));
      end else if (((out_data ^ expect_data) & expect_mask) !== 16'd0) begin
        report($sformatf("word %h came out as %h, expected %h under mask %h", expect_input,
                         out_data, expect_data, expect_mask));
      end else begin
        forwarded++;
        if (expect_reply) begin
          reply = out_data;
          replies++;
        end
      end
      expect_valid = 0;
      expect_reply = 0;

      // Word taken at this edge
      if (ring_rst_n !== 1'b1) begin
        edges = 0;
      end else begin
        if (edges < 3)
          edges++;
        if ($isunknown(in_valid))
          report("ring_in_valid is unknown");
        if (edges >= 3 && in_valid === 1'b1) begin
          expect_valid = 1;
          expect_input = in_data;
          expect_data = in_data;
          expect_mask = 16'hFFFF;
          if (header_next) begin
            addressed = in_data[13:8] == NODE && !in_data[15];
            writing = in_data[14];
            address = in_data[7:0];
            if (addressed)
              expect_data = in_data | 16'h8000;
          end else if (addressed && writing) begin
            if (address >= 8'h04 && address <= 8'h0A)
              image[address[3:0]] = clamp(address, in_data);
            if (address == 8'h01 && in_data[0])
              applies++;
          end else if (addressed) begin
            expect_reply = 1;
            case (address)
              8'h01:   begin expect_data = 16'h0000; expect_mask = 16'hFFFE; end
              8'h02:   begin expect_data = 16'h0000; expect_mask = 16'hFFF8; end
              8'h03:   begin expect_data = 16'h0000; expect_mask = 16'h0000; end
              default: expect_data = address <= 8'h0A ? image[address[3:0]] : 16'h0000;
            endcase
          end
          header_next = !header_next;
        end
      end
    end
  end

endmodule
