--- a/tests/xprop/obb_xprop_tb.v
+++ b/tests/xprop/obb_xprop_tb.v
@@ -155,6 +155,7 @@
 
   // apb transfers
   reg [31:0] read_value;
+  reg read_error;
   integer wait_cycles;
   integer access_errors = 0;
 
@@ -183,6 +184,7 @@
         access_errors = access_errors + 1;
       end
       read_value = apb_rdata;
+      read_error = apb_slverr;
       #1;
       apb_sel = 1'b0;
       apb_enable = 1'b0;
@@ -246,7 +248,7 @@
 
     #(100.0);
     apb_transfer(1'b0, 12'h000, 32'h0);
-    if (read_value !== 32'h0B0B_0100) begin
+    if (read_value !== 32'h0B0B_0101) begin
       $display("FAIL access: ID reads %h", read_value);
       access_errors = access_errors + 1;
     end
@@ -256,6 +258,15 @@
     apb_transfer(1'b0, 12'h004, 32'h0);
     send_crossing(4, 32'd1, 12'd7);
     apb_transfer(1'b1, 12'h004, 32'h0000_0003);
+    apb_transfer(1'b0, 12'h038, 32'h0);
+    if (^read_value === 1'bx) begin
+      $display("FAIL access: PAGE_WAIT_COUNT reads %h", read_value);
+      access_errors = access_errors + 1;
+    end
+    if (read_error !== 1'b0) begin
+      $display("FAIL access: error response for address 038 at %0.3f ns", $realtime);
+      access_errors = access_errors + 1;
+    end
     traffic_done = 1'b1;
   end
 
@@ -274,7 +285,7 @@
       $display("PASS data_outputs: known in %0d valid cycles and %0d apb read cycles", valid_cycles, read_cycles);
     end
     if (access_errors == 0) begin
-      $display("PASS access: ID, STATUS and CTRL read, CONS_IDX and CTRL written, one crossing flushed");
+      $display("PASS access: ID, STATUS and CTRL read, CONS_IDX and CTRL written, one crossing flushed, PAGE_WAIT_COUNT read");
     end
     if (control_errors || data_errors || access_errors) begin
       $display("xprop: FAIL");
