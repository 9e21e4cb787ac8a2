--- a/rtl/eri_ahb.sv
+++ b/rtl/eri_ahb.sv
@@ -404,9 +404,19 @@
 
   // Read data
   logic [31:0] read_data;
+  logic        read_blank;
 
+  // Clear the read data from the third cycle of a reset on, because read_data
+  // has no reset. A reset seen for two cycles has ended any read and blocks
+  // every start in the next cycle, so the clear never meets a read.
   always_ff @(posedge clk) begin
-    if (start_read && !is_grid)
+    read_blank <= reset_seen && in_reset;
+  end
+
+  always_ff @(posedge clk) begin
+    if (read_blank)
+      read_data <= '0;
+    else if (start_read && !is_grid)
       read_data <= read_value;
     else if (reading && grid_returned)
       read_data <= grid_rdata;
