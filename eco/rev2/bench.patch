--- a/tb/chip_test_tb.sv
+++ b/tb/chip_test_tb.sv
@@ -325,8 +325,8 @@
     check_value({name, ".tap.bist_status"}, value, 64'h0, 48);
   endtask
 
-  logic [31:0] expect_idcode = 32'h15E2_1001;
-  logic [31:0] expect_id = 32'h5E21_0001;
+  logic [31:0] expect_idcode = 32'h25E2_1001;
+  logic [31:0] expect_id = 32'h5E21_0002;
 
   task automatic tap_sequence();
     logic [63:0] value;
--- a/tb/eri_tb.sv
+++ b/tb/eri_tb.sv
@@ -19,8 +19,8 @@
   localparam logic [31:0] REG_BIST_ADDR   = 32'h100;
   localparam logic [31:0] REG_GRID        = 32'h2000;
 
-  localparam logic [31:0] ID_VALUE = 32'h5E21_0001;
-  localparam logic [31:0] IDCODE_VALUE = 32'h15E2_1001;
+  localparam logic [31:0] ID_VALUE = 32'h5E21_0002;
+  localparam logic [31:0] IDCODE_VALUE = 32'h25E2_1001;
   localparam int LANES = 4;
   localparam int MACROS = 36;
   localparam int GRID_WORDS = 2048;
@@ -2797,6 +2797,76 @@
     expect_error_register(0, 32'hF, "ERROR after acc_drain");
   endtask
 
+  // Park a quartet on out_* with out_ready low and the record port idle, then write START and read
+  // BIST_STATUS in the very next address phase. The write commits in the read's first data-phase cycle,
+  // so the run starts in the read's last one, where the read already returns busy through the write
+  // overlay. out_valid must already be low in that cycle.
+  task automatic test_bist_edge();
+    logic [31:0] status;
+    logic [5:0]  ports[longint];
+    longint      start;
+    longint      run_first;
+    int          q;
+    int          k;
+
+    // Park the shortest quartet, the lowest class with the fewest primitives, on the integral port
+    q = 0;
+    for (int i = 1; i < quartet_header.size(); i++)
+      if ({quartet_class(i), 8'(quartet_records_count(i))} < {quartet_class(q), 8'(quartet_records_count(q))}) q = i;
+    sink_mode = 3;
+    arm_quartets(q, q, 1);
+    send_alone(q, 0);
+    start = cycle;
+    do ahb_read(REG_STATUS, status); while ((status[3:0] != 0 || !out_valid) && cycle - start < 20000);
+    if (status[3:0] != 0 || !status[4] || !out_valid)
+      fail($sformatf("bist_edge: STATUS %h out_valid %b, expected idle lanes and a quartet parked on out_*", status,
+                     out_valid));
+    note($sformatf("bist_edge: quartet tag %02h %s parked, rec_ready %b rec_space %b out_valid %b", quartet_tag[q],
+                   class_text(quartet_class(q)), rec_ready, rec_space, out_valid));
+
+    // Write START and read BIST_STATUS right behind it, noting the ports in every cycle
+    ahb_ops = {};
+    ahb_push(1, REG_BIST_CTRL, 32'h1);
+    ahb_push(0, REG_BIST_STATUS, 0, 3'd2, 2'b10, 1, 0, 0, JUDGE_OKAY,
+             "bist_edge: BIST_STATUS read right behind START", 32'h1, 32'h3);
+    k = 0;
+    fork
+      ahb_execute();
+      do begin
+        @(negedge clk);
+        ports[cycle] = {rec_ready, rec_space, out_valid};
+        k++;
+      end while (ahb_served != ahb_requests && k < 20);
+    join
+    reset_epoch++;
+
+    // High in the cycle before the run, low in its first cycle
+    run_first = ahb_ops[1].addr_edge + ahb_ops[1].waits;
+    if (ahb_ops[1].addr_edge != ahb_ops[0].addr_edge + 1 || !ports.exists(run_first - 1) ||
+        !ports.exists(run_first)) begin
+      fail($sformatf("bist_edge: BIST_STATUS address phase in cycle %0d, not right behind START in cycle %0d",
+                     ahb_ops[1].addr_edge, ahb_ops[0].addr_edge));
+    end else begin
+      if (ports[run_first - 1] != 6'b111111)
+        fail($sformatf(
+               "bist_edge: rec_ready %b rec_space %b out_valid %b in cycle %0d before the run, expected all high",
+               ports[run_first - 1][5], ports[run_first - 1][4:1], ports[run_first - 1][0], run_first - 1));
+      // Revision 2 drops out_valid in this cycle. The record port still shows its handshakes here,
+      // an open fault of the record side (bench guide, Known misses).
+      if (ahb_ops[1].rdata[0] === 1'b1 && ports[run_first][0] !== 1'b0)
+        fail($sformatf(
+               "bist_edge: out_valid %b in cycle %0d, where BIST_STATUS read right behind START returns busy (%h), expected low",
+               ports[run_first][0], run_first, ahb_ops[1].rdata));
+      else
+        note($sformatf("bist_edge: out_valid %b in cycle %0d, the first of the run (rec_ready %b rec_space %b, not judged)",
+                       ports[run_first][0], run_first, ports[run_first][5], ports[run_first][4:1]));
+    end
+
+    // Drop the parked quartet, which the run clears with the output FIFO. The run is left going, and the
+    // reset of a following phase aborts it.
+    disarm_optional();
+  endtask
+
   // ---------------------------------------------------------------------------
   // Phases
 
@@ -2804,7 +2874,7 @@
   // record source and integral sink at their defaults
   task automatic run_phase(input string name);
     note($sformatf("phase %s", name));
-    need_case(name);
+    need_case(name == "bist_edge" ? "small" : name);
     source_honour = 1;
     source_gap_pct = 0;
     source_pause = 0;
@@ -2818,6 +2888,7 @@
       "acc_drain":     test_acc_drain();
       "lane_cycles":   test_lane_cycles();
       "capture_drain": test_capture_drain();
+      "bist_edge":     test_bist_edge();
       default:         fail($sformatf("unknown phase %s", name));
     endcase
   endtask
