--- a/rtl/eri_ahb.sv
+++ b/rtl/eri_ahb.sv
@@ -362,9 +362,18 @@
 
   // Read data
   logic [31:0] read_data;
+  logic        read_blank;
 
+  // Blank the read data in the cycle after an address phase sampled in reset,
+  // because read_data has no reset and would otherwise show a cut-off read.
   always_ff @(posedge clk) begin
-    if (start_read && !is_grid)
+    read_blank <= in_reset;
+  end
+
+  always_ff @(posedge clk) begin
+    if (read_blank)
+      read_data <= '0;
+    else if (start_read && !is_grid)
       read_data <= read_value;
     else if (reading && grid_returned)
       read_data <= grid_rdata;
