--- a/rtl/eri_ahb.sv
+++ b/rtl/eri_ahb.sv
@@ -36,6 +36,9 @@
 
   // Word offsets of the registers below the grid
   localparam logic [10:0] WORD_ID = 11'h000;
+
+  // Metal revision 2 reads its own ID
+  localparam logic [31:0] REVISION_ID = 32'h5E21_0002;
   localparam logic [10:0] WORD_CONFIG = 11'h001;
   localparam logic [10:0] WORD_CONTROL = 11'h002;
   localparam logic [10:0] WORD_STATUS = 11'h003;
@@ -263,7 +266,7 @@
 
   always_comb begin
     stored_value = '0;
-    stored_value |= {32{select_id}} & eri_pkg::AHB_ID;
+    stored_value |= {32{select_id}} & REVISION_ID;
     stored_value |= {32{select_config}} & {24'd0, 4'(eri_pkg::LANES), 4'(eri_pkg::FMA_PIPES)};
     stored_value |= {32{select_status}} & {22'd0, bist_done, bist_busy, 3'd0, not_empty_q, lane_busy_q};
     stored_value |= {32{select_bist_status}} & {28'd0, bist_tap, |bist_fail, bist_done, bist_busy};
--- a/rtl/eri_outfifo.sv
+++ b/rtl/eri_outfifo.sv
@@ -260,7 +260,8 @@
     end
   end
 
-  assign out_valid = out_valid_q;
+  // Drop out_valid in the first cycle of a BIST run too, before the clear takes it.
+  assign out_valid = out_valid_q && !bist_active;
   assign out_first = out_first_q;
   assign out_last = out_last_q;
   assign out_data = out_data_q;
--- a/rtl/eri_tap.sv
+++ b/rtl/eri_tap.sv
@@ -36,6 +36,9 @@
   } tap_state_t;
 
   localparam logic [3:0] IR_IDCODE = 4'b0001;
+
+  // Metal revision 2 carries version 2 in the IDCODE
+  localparam logic [31:0] REVISION_IDCODE = 32'h25E2_1001;
   localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
   localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
 
@@ -167,7 +170,7 @@
     if (state == CAPTURE_DR) begin
       dr_shift <= '0;
       if (select_idcode)
-        dr_shift[31:0] <= eri_pkg::IDCODE;
+        dr_shift[31:0] <= REVISION_IDCODE;
       else if (select_control)
         dr_shift[7:0] <= {1'b0, select_macro, busy_seen};
       else if (select_status)
