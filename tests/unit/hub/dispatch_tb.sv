// Dispatcher testbench

`timescale 1ns / 1ps

module dispatch_tb;

  logic clk = 1'b0;
  always #0.5 clk = !clk;

  logic           rst_n;
  logic           bist_active;
  logic           rec_valid;
  logic           rec_ready;
  logic           rec_first;
  logic [255:0]   rec_data;
  logic [3:0]     rec_space;
  logic [3:0]     feed_valid;
  logic [4*64-1:0] feed_data;
  logic [3:0]     feed_credit;
  logic           boys_valid;
  logic           boys_ready;
  logic [31:0]    boys_t;
  logic [31:0]    boys_k;
  logic [1:0]     boys_lane;
  logic           boys_result_valid;
  logic [1:0]     boys_result_lane;
  logic [31:0]    boys_result;
  logic [3:0]     lane_busy;
  logic           error_kind;
  logic           error_class;
  logic           error_closed;

  eri_dispatch u_dut (.*);

  int failures = 0;
  int checks = 0;
  longint cycle = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20)
      $display("dispatch_tb: FAIL cycle %0d: %s", cycle, message);
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition)
      fail(message);
  endtask

  always @(negedge clk) cycle++;

  // ---------------------------------------------------------------- Records

  function automatic logic [511:0] header_record(input logic [7:0] tag, input logic [7:0] class_code, input logic [15:0] count);
    logic [511:0] r;
    r = '0;
    r[3:0] = 4'd1;
    r[15:8] = tag;
    r[23:16] = class_code;
    r[39:24] = count;
    for (int w = 0; w < 6; w++)
      r[64 + 32 * w +: 32] = $urandom;
    return r;
  endfunction

  function automatic logic [511:0] primitive_record(input logic [7:0] tag, input bit last);
    logic [511:0] r;
    r = '0;
    r[3:0] = 4'd2;
    r[4] = last;
    r[15:8] = tag;
    for (int w = 0; w < 14; w++)
      r[64 + 32 * w +: 32] = $urandom;
    return r;
  endfunction

  function automatic logic [31:0] boys_value(input logic [31:0] t, input logic [31:0] k, input int m);
    return t ^ {k[15:0], k[31:16]} ^ (32'h0101_0101 * m);
  endfunction

  // Records that must reach a lane, per stream, in order
  logic [511:0] expected [4][$];

  // ---------------------------------------------------------------- Source

  logic [511:0] source_record;
  bit           source_busy = 0;
  bit           source_second = 0;
  bit           offered = 0;
  longint       offer_cycle;
  bit           watch_wait = 0;
  int           longest_wait = 0;
  bit           rec_ready_seen = 0;

  // Offer a record and return once both beats are taken
  task automatic send_record(input logic [511:0] r, input bit watch);
    source_record = r;
    source_second = 0;
    watch_wait = watch;
    offer_cycle = cycle;
    source_busy = 1;
    while (source_busy)
      @(negedge clk);
  endtask

  always @(negedge clk) begin
    // The beat offered last cycle went if rec_ready was high with it
    if (offered && rec_ready_seen) begin
      if (!source_second) begin
        if (watch_wait && int'(cycle - offer_cycle) > longest_wait)
          longest_wait = int'(cycle - offer_cycle);
        source_second = 1;
      end else begin
        source_busy = 0;
      end
    end
    offered = source_busy;
    rec_valid = source_busy;
    rec_first = !source_second;
    rec_data = source_second ? source_record[511:256] : source_record[255:0];
    rec_ready_seen = rec_ready;
  end

  // ---------------------------------------------------------------- Boys model

  logic [31:0] boys_queue_t [$];
  logic [31:0] boys_queue_k [$];
  logic [1:0]  boys_queue_lane [$];
  longint      boys_queue_due [$];
  int          boys_beat = 0;
  bit          boys_ready_now = 0;

  always @(negedge clk) begin
    // Decide ready for the coming edge, where boys_valid is already known
    boys_ready_now = $urandom_range(3) != 0;
    boys_ready = boys_ready_now;
    if (boys_valid && boys_ready_now) begin
      boys_queue_t.push_back(boys_t);
      boys_queue_k.push_back(boys_k);
      boys_queue_lane.push_back(boys_lane);
      boys_queue_due.push_back(cycle + 20 + $urandom_range(60));
    end
    boys_result_valid = 1'b0;
    if (boys_queue_t.size() != 0 && (boys_beat != 0 || boys_queue_due[0] <= cycle)) begin
      boys_result_valid = 1'b1;
      boys_result_lane = boys_queue_lane[0];
      boys_result = boys_value(boys_queue_t[0], boys_queue_k[0], 8 - boys_beat);
      boys_beat++;
      if (boys_beat == 9) begin
        boys_beat = 0;
        void'(boys_queue_t.pop_front());
        void'(boys_queue_k.pop_front());
        void'(boys_queue_lane.pop_front());
        void'(boys_queue_due.pop_front());
      end
    end
  end

  // ---------------------------------------------------------------- Lane models

  logic [511:0] lane_record [4];
  int           lane_beats [4];
  int           lane_boys [4];
  bit           lane_slot_full [4];
  longint       lane_credit_due [4];
  int           lane_stream [4];
  int           stream_lane [4];
  int           delivered = 0;

  task automatic lane_reset();
    for (int l = 0; l < 4; l++) begin
      lane_beats[l] = 0;
      lane_boys[l] = -1;
      lane_slot_full[l] = 0;
      lane_credit_due[l] = -1;
      lane_stream[l] = -1;
      stream_lane[l] = -1;
    end
  endtask

  // A lane returns its credit some cycles after its slot is complete
  task automatic record_done(input int l);
    lane_slot_full[l] = 1;
    lane_credit_due[l] = cycle + $urandom_range(30);
  endtask

  task automatic record_arrived(input int l);
    automatic logic [511:0] r = lane_record[l];
    automatic int s = int'(r[9:8]);
    delivered++;
    check(expected[s].size() != 0, $sformatf("lane %0d got a record of stream %0d that was not expected", l, s));
    if (expected[s].size() != 0) begin
      check(r === expected[s][0], $sformatf("lane %0d record of stream %0d differs", l, s));
      void'(expected[s].pop_front());
    end
    if (r[3:0] == 4'd1) begin
      check(lane_stream[l] < 0, $sformatf("lane %0d got a header while stream %0d is open on it", l, lane_stream[l]));
      lane_stream[l] = s;
      stream_lane[s] = l;
      record_done(l);
    end else begin
      check(stream_lane[s] == l, $sformatf("primitive of stream %0d on lane %0d, not %0d", s, l, stream_lane[s]));
      lane_boys[l] = 0;
      if (r[4]) begin
        lane_stream[l] = -1;
        stream_lane[s] = -1;
      end
    end
  endtask

  always @(negedge clk) begin
    for (int l = 0; l < 4; l++) begin
      feed_credit[l] = 1'b0;
      if (lane_credit_due[l] >= 0 && lane_credit_due[l] <= cycle) begin
        feed_credit[l] = 1'b1;
        lane_credit_due[l] = -1;
        lane_slot_full[l] = 0;
      end
      if (rst_n && feed_valid[l]) begin
        automatic logic [63:0] beat = feed_data[64 * l +: 64];
        check(!lane_slot_full[l], $sformatf("lane %0d fed while its slot is full", l));
        if (lane_boys[l] >= 0) begin
          automatic logic [511:0] r = lane_record[l];
          check(beat === {32'd0, boys_value(r[95:64], r[127:96], 8 - lane_boys[l])},
                $sformatf("lane %0d Boys beat %0d is %016h", l, lane_boys[l], beat));
          lane_boys[l]++;
          if (lane_boys[l] == 9) begin
            lane_boys[l] = -1;
            record_done(l);
          end
        end else begin
          lane_record[l][64 * lane_beats[l] +: 64] = beat;
          lane_beats[l]++;
          if (lane_beats[l] == 8) begin
            lane_beats[l] = 0;
            record_arrived(l);
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------- Errors

  int kind_errors = 0;
  int class_errors = 0;
  int closed_errors = 0;

  always @(negedge clk) begin
    kind_errors += int'(error_kind);
    class_errors += int'(error_class);
    closed_errors += int'(error_closed);
  end

  // ---------------------------------------------------------------- Traffic

  int next_tag = 0;

  function automatic logic [7:0] class_of(input int n);
    logic [7:0] codes [6] = '{8'h00, 8'h01, 8'h05, 8'h11, 8'h1A, 8'hAA};
    return codes[n % 6];
  endfunction

  // Run quartets on up to four streams at once. With honour set, a record
  // starts only while its stream's rec_space bit is high.
  task automatic run_quartets(input int quartets, input int streams, input bit honour, input int gap_percent);
    automatic int started = 0;
    automatic int left [4] = '{0, 0, 0, 0};
    automatic logic [7:0] tag [4];
    while (started < quartets || left[0] + left[1] + left[2] + left[3] != 0) begin
      automatic int s = $urandom_range(streams - 1);
      automatic logic [511:0] r;
      @(negedge clk);
      if ($urandom_range(99) < gap_percent)
        continue;
      if (honour && !rec_space[s])
        continue;
      if (left[s] == 0) begin
        if (started >= quartets)
          continue;
        tag[s] = {6'(next_tag), 2'(s)};
        next_tag++;
        started++;
        left[s] = 1 + $urandom_range(5);
        r = header_record(tag[s], class_of(started), 16'(started));
      end else begin
        left[s]--;
        r = primitive_record(tag[s], left[s] == 0);
      end
      expected[s].push_back(r);
      send_record(r, honour);
    end
  endtask

  function automatic bit lanes_quiet();
    for (int l = 0; l < 4; l++) begin
      if (lane_slot_full[l] || lane_credit_due[l] >= 0 || lane_beats[l] != 0 || lane_boys[l] >= 0)
        return 0;
    end
    return 1;
  endfunction

  task automatic wait_drained();
    automatic int guard = 0;
    while ((expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size() != 0
            || boys_queue_t.size() != 0 || !lanes_quiet()) && guard < 20000) begin
      @(negedge clk);
      guard++;
    end
    check(guard < 20000, "records still waiting");
    repeat (3) @(negedge clk);
  endtask

  task automatic do_reset();
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    check(!rec_ready && rec_space == 4'd0, "rec_ready or rec_space high in reset");
    boys_queue_t.delete();
    boys_queue_k.delete();
    boys_queue_lane.delete();
    boys_queue_due.delete();
    boys_beat = 0;
    lane_reset();
    for (int s = 0; s < 4; s++)
      expected[s].delete();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------- Test

  int kind_before;
  int class_before;
  int closed_before;

  initial begin
    rst_n = 1'b0;
    bist_active = 1'b0;
    feed_credit = 4'd0;
    boys_result_valid = 1'b0;
    boys_result_lane = 2'd0;
    boys_result = '0;
    boys_ready = 1'b0;
    lane_reset();
    do_reset();

    $display("dispatch_tb: interleaved streams that follow rec_space");
    run_quartets(60, 4, 1'b1, 20);
    wait_drained();
    $display("dispatch_tb: longest wait of a record that had space: %0d cycles", longest_wait);
    check(longest_wait <= 12, $sformatf("a record with space waited %0d cycles", longest_wait));

    $display("dispatch_tb: interleaved streams that ignore rec_space");
    run_quartets(60, 4, 1'b0, 0);
    wait_drained();

    $display("dispatch_tb: one in-order stream");
    run_quartets(20, 1, 1'b0, 0);
    wait_drained();
    check(lane_busy == 4'd0, $sformatf("lane_busy %b once every quartet closed", lane_busy));
    check(kind_errors == 0 && class_errors == 0 && closed_errors == 0, "error pulse on clean traffic");

    // rec_space of a closed stream follows the free lanes
    $display("dispatch_tb: rec_space");
    repeat (4) @(negedge clk);
    check(rec_space == 4'hF, $sformatf("rec_space %b when idle", rec_space));
    begin
      automatic logic [511:0] h = header_record(8'h10, 8'h00, 16'd1);
      expected[0].push_back(h);
      send_record(h, 1'b0);
      repeat (2) @(negedge clk);
      check(!rec_space[0], "open stream 0 has space before its lane returned the credit");
      wait_drained();
      check(rec_space[0], "open stream 0 has no space after its lane returned the credit");
      for (int s = 1; s < 4; s++) begin
        h = header_record(8'(8'h10 + s), 8'h00, 16'd1);
        expected[s].push_back(h);
        send_record(h, 1'b0);
      end
      wait_drained();
      repeat (2) @(negedge clk);
      check(rec_space == 4'hF, $sformatf("rec_space %b with every stream open", rec_space));
      for (int s = 0; s < 4; s++) begin
        h = primitive_record(8'(8'h10 + s), 1'b1);
        expected[s].push_back(h);
        send_record(h, 1'b0);
      end
      wait_drained();
    end

    // Each error kind once
    $display("dispatch_tb: error records");
    kind_before = kind_errors;
    class_before = class_errors;
    closed_before = closed_errors;
    begin
      automatic logic [511:0] r;
      r = header_record(8'h21, 8'h00, 16'd1);
      r[3:0] = 4'd7;
      send_record(r, 1'b0);
      r = header_record(8'h21, 8'h04, 16'd1);
      send_record(r, 1'b0);
      r = header_record(8'h21, 8'h03, 16'd1);
      send_record(r, 1'b0);
      r = primitive_record(8'h21, 1'b0);
      send_record(r, 1'b0);
      r = header_record(8'h21, 8'h00, 16'd1);
      expected[1].push_back(r);
      send_record(r, 1'b0);
      r = header_record(8'h25, 8'h00, 16'd1);
      send_record(r, 1'b0);
      r = primitive_record(8'h21, 1'b1);
      expected[1].push_back(r);
      send_record(r, 1'b0);
      r = primitive_record(8'h21, 1'b1);
      send_record(r, 1'b0);
      wait_drained();
      repeat (4) @(negedge clk);
    end
    check(kind_errors - kind_before == 2, $sformatf("%0d kind errors, expected 2", kind_errors - kind_before));
    check(class_errors - class_before == 2, $sformatf("%0d class errors, expected 2", class_errors - class_before));
    check(closed_errors - closed_before == 2, $sformatf("%0d closed errors, expected 2", closed_errors - closed_before));

    // Reset in the middle of a record, then the drop rules
    $display("dispatch_tb: reset mid-record");
    begin
      automatic logic [511:0] r;
      automatic logic [511:0] cut;
      r = header_record(8'h31, 8'h00, 16'd2);
      expected[1].push_back(r);
      send_record(r, 1'b0);
      wait_drained();
      cut = primitive_record(8'h31, 1'b0);
      source_record = cut;
      source_second = 0;
      source_busy = 1;
      while (!source_second)
        @(negedge clk);
      source_busy = 0;
      do_reset();
      closed_before = closed_errors;
      kind_before = kind_errors;

      // The cut record's second beat and a primitive ahead of any header go silently
      rec_valid = 1'b1;
      source_record = cut;
      source_second = 1;
      source_busy = 1;
      while (source_busy)
        @(negedge clk);
      send_record(primitive_record(8'h31, 1'b0), 1'b0);

      // Stream 1 had its header before the reset, so its primitive is dropped
      r = header_record(8'h32, 8'h05, 16'd1);
      expected[2].push_back(r);
      send_record(r, 1'b0);
      send_record(primitive_record(8'h31, 1'b1), 1'b0);
      r = primitive_record(8'h32, 1'b1);
      expected[2].push_back(r);
      send_record(r, 1'b0);
      wait_drained();
      repeat (4) @(negedge clk);
      check(closed_errors - closed_before == 1, $sformatf("%0d closed errors after reset, expected 1", closed_errors - closed_before));
      check(kind_errors - kind_before == 0, "kind error after reset");
    end

    // BIST clears the dispatcher and holds the port
    $display("dispatch_tb: BIST");
    begin
      automatic logic [511:0] r = header_record(8'h40, 8'h00, 16'd1);
      expected[0].push_back(r);
      send_record(r, 1'b0);
      wait_drained();
      bist_active = 1'b1;
      repeat (3) @(negedge clk);
      check(!rec_ready && rec_space == 4'd0, "rec_ready or rec_space high during BIST");
      lane_reset();
      bist_active = 1'b0;
      repeat (2) @(negedge clk);
      closed_before = closed_errors;
      send_record(primitive_record(8'h40, 1'b1), 1'b0);
      run_quartets(10, 4, 1'b1, 10);
      wait_drained();
      check(closed_errors - closed_before == 0, "stream 0 kept open across BIST or error on the first header");
    end

    $display("dispatch_tb: %0d records delivered, %0d checks", delivered, checks);
    $display("dispatch: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0)
      $error("dispatch_tb: %0d failures", failures);
    $finish;
  end

  initial begin
    #2000000;
    $display("dispatch_tb: FAIL timeout");
    $display("dispatch: 0 passed, 1 failed");
    $error("dispatch_tb: timeout");
    $finish;
  end

endmodule
