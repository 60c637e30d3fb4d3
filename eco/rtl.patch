--- a/rtl/obb.v
+++ b/rtl/obb.v
@@ -63,6 +63,7 @@
 
   wire         blk_valid;
   wire         blk_ready;
+  wire         page_wait;
   wire [511:0] blk_data;
   wire         blk_first;
   wire         blk_last;
@@ -109,9 +110,12 @@
     .back_idle(back_idle),
     .prod_idx(prod_idx),
     .page_count(page_count),
-    .bad_cpl_count(bad_cpl_count)
+    .bad_cpl_count(bad_cpl_count),
+    .page_wait(page_wait)
   );
 
+  assign page_wait = blk_valid & ~blk_ready;
+
   obb_front u_front (
     .clk(clk),
     .rst(core_rst),
--- a/rtl/obb_apb_regs.v
+++ b/rtl/obb_apb_regs.v
@@ -19,7 +19,7 @@
   input  wire         config_ready,
 
   input  wire         status_valid,
-  input  wire [95:0]  status_word
+  input  wire [127:0] status_word
 );
 
   localparam [3:0] INDEX_ID = 4'd0;
@@ -36,8 +36,9 @@
   localparam [3:0] INDEX_ORBIT_COUNT = 4'd11;
   localparam [3:0] INDEX_PAGE_COUNT = 4'd12;
   localparam [3:0] INDEX_BAD_CPL_COUNT = 4'd13;
+  localparam [3:0] INDEX_PAGE_WAIT_COUNT = 4'd14;
 
-  localparam [31:0] BLOCK_ID = 32'h0B0B_0100;
+  localparam [31:0] BLOCK_ID = 32'h0B0B_0101;
   localparam [3:0] RING_LOG2_RESET = 4'd4;
   localparam [3:0] RING_LOG2_MAX = 4'd12;
 
@@ -98,6 +99,7 @@
   wire [31:0] status_orbit_count;
   wire [31:0] status_page_count;
   wire [15:0] status_bad_cpl_count;
+  wire [31:0] status_page_wait_count;
 
   assign any_rst = rst | core_rst;
 
@@ -109,10 +111,11 @@
   assign status_orbit_count = status_word[47:16];
   assign status_page_count = status_word[79:48];
   assign status_bad_cpl_count = status_word[95:80];
+  assign status_page_wait_count = status_word[127:96];
 
   // address decode
   assign index = apb_addr[5:2];
-  assign in_map = (apb_addr[11:6] == 6'd0) & (apb_addr[1:0] == 2'd0) & (index <= INDEX_BAD_CPL_COUNT);
+  assign in_map = (apb_addr[11:6] == 6'd0) & (apb_addr[1:0] == 2'd0) & (index <= INDEX_PAGE_WAIT_COUNT);
   assign read_only = (index == INDEX_ID) | (index >= INDEX_PROD_IDX);
   assign ring_illegal = (index == INDEX_RING) & apb_strb[0] & ((apb_wdata[3:0] == 4'd0) | (apb_wdata[3:0] > RING_LOG2_MAX));
   assign error = ~in_map | (apb_write & (read_only | ring_illegal));
@@ -168,6 +171,7 @@
       INDEX_ORBIT_COUNT: read_value = status_orbit_count;
       INDEX_PAGE_COUNT: read_value = status_page_count;
       INDEX_BAD_CPL_COUNT: read_value = {16'd0, status_bad_cpl_count};
+      INDEX_PAGE_WAIT_COUNT: read_value = status_page_wait_count;
       default: read_value = 32'd0;
     endcase
   end
--- a/rtl/obb_control.v
+++ b/rtl/obb_control.v
@@ -32,11 +32,12 @@
   input  wire         back_idle,
   input  wire [12:0]  prod_idx,
   input  wire [31:0]  page_count,
-  input  wire [15:0]  bad_cpl_count
+  input  wire [15:0]  bad_cpl_count,
+  input  wire         page_wait
 );
 
   localparam integer CONFIG_WIDTH = 162;
-  localparam integer STATUS_WIDTH = 96;
+  localparam integer STATUS_WIDTH = 128;
   localparam [3:0] RING_LOG2_RESET = 4'd4;
   localparam [CONFIG_WIDTH-1:0] CONFIG_RESET = {124'd0, RING_LOG2_RESET, 34'd0};
 
@@ -56,6 +57,7 @@
   wire                    status_valid;
   wire [STATUS_WIDTH-1:0] status_held;
   reg                     core_reset_flag;
+  reg  [31:0]             page_wait_count;
   wire                    core_idle;
 
   obb_reset_ctrl u_reset (
@@ -137,9 +139,20 @@
     end
   end
 
+  // cycles held for a free page
+  // the increment is an operand, not an enable, so the count takes no clock gate of its own
+  always @(posedge clk) begin
+    if (core_rst) begin
+      page_wait_count <= 32'd0;
+    end else begin
+      page_wait_count <= page_wait_count + {31'd0, page_wait & ~&page_wait_count};
+    end
+  end
+
   assign core_idle = front_idle & back_idle & ~abort;
 
   assign status_word = {
+    page_wait_count,
     bad_cpl_count,
     page_count,
     orbit_count,
