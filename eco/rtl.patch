# ============================================================================
# rtl.patch
# Revision 1.1 RTL: saturating DROPPED and revision ID
# ============================================================================
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -29,7 +29,7 @@
 );
 
   localparam logic [5:0]  NODE_ADDRESS = 6'd1;
-  localparam logic [15:0] BLOCK_ID     = 16'hD301;
+  localparam logic [15:0] BLOCK_ID     = 16'hD302;
 
   // Register addresses
   localparam logic [7:0] ADDRESS_ID      = 8'h00;
--- a/rtl/stream_write_side.sv
+++ b/rtl/stream_write_side.sv
@@ -152,14 +152,17 @@
 
   logic [15:0] dropped_count;
   logic [15:0] dropped_next;
+  logic        dropped_full;
 
   assign dropped_next = dropped_count + 1'b1;
+  assign dropped_full = &dropped_count;
 
+  // The count holds at 0xFFFF, so a long overflow never reads as a few drops
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       dropped_count <= '0;
       dropped_gray  <= '0;
-    end else if (bin_dropped) begin
+    end else if (bin_dropped && !dropped_full) begin
       dropped_count <= dropped_next;
       dropped_gray  <= dropped_next ^ (dropped_next >> 1);
     end
