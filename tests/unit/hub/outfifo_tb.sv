// Output FIFO testbench

`timescale 1ns / 1ps

module outfifo_tb;

  logic clk = 1'b0;
  always #0.5 clk = !clk;

  logic            rst_n;
  logic            test_mode;
  logic            bist_active;
  logic [3:0]      res_valid;
  logic [3:0]      res_ready;
  logic [3:0]      res_last;
  logic [4*64-1:0] res_data;
  logic            out_valid;
  logic            out_ready;
  logic            out_first;
  logic            out_last;
  logic [127:0]    out_data;
  logic            not_empty;
  logic            bist_wen;
  logic [6:0]      bist_waddr;
  logic [63:0]     bist_wdata;
  logic            bist_ren;
  logic [6:0]      bist_raddr;
  logic [127:0]    bist_rdata;

  eri_outfifo u_dut (.*);

  int failures = 0;
  int checks = 0;
  longint cycle = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20)
      $display("outfifo_tb: FAIL cycle %0d: %s", cycle, message);
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition)
      fail(message);
  endtask

  always @(negedge clk) cycle++;

  // ---------------------------------------------------------------- Quartets

  // A quartet is its header word and its integrals; lanes keep a queue each
  typedef struct {
    logic [31:0] header;
    int          count;
    logic [31:0] value [$];
  } quartet_t;

  quartet_t lane_queue [4][$];
  quartet_t out_expected [$];
  int       lane_of_expected [$];

  function automatic quartet_t make_quartet(input int count);
    quartet_t q;
    q.count = count;
    q.header = {16'(count), 8'($urandom), 8'($urandom)};
    for (int i = 0; i < count; i++)
      q.value.push_back($urandom);
    return q;
  endfunction

  // ---------------------------------------------------------------- Lanes

  int  lane_beat [4];
  bit  lane_offered [4];
  bit  lane_ready_seen [4];
  bit  lanes_on = 0;
  int  lane_hold [4];

  function automatic logic [63:0] lane_word(input int l, input int beat);
    quartet_t q = lane_queue[l][0];
    logic [63:0] w;
    if (beat == 0)
      return {32'd0, q.header};
    w[31:0] = q.value[2 * (beat - 1)];
    w[63:32] = (2 * beat - 1 < q.count) ? q.value[2 * beat - 1] : 32'd0;
    return w;
  endfunction

  function automatic int lane_beats(input int l);
    return 1 + (lane_queue[l][0].count + 1) / 2;
  endfunction

  always @(negedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (lane_offered[l] && lane_ready_seen[l]) begin
        lane_beat[l]++;
        if (lane_beat[l] == lane_beats(l)) begin
          lane_beat[l] = 0;
          void'(lane_queue[l].pop_front());
        end
      end
      res_valid[l] = lanes_on && lane_queue[l].size() != 0 && lane_hold[l] <= cycle;
      res_last[l] = 1'b0;
      res_data[64 * l +: 64] = 64'hx;
      if (res_valid[l]) begin
        res_data[64 * l +: 64] = lane_word(l, lane_beat[l]);
        res_last[l] = lane_beat[l] == lane_beats(l) - 1;
      end
      lane_offered[l] = res_valid[l];
      lane_ready_seen[l] = res_ready[l];
    end
  end

  // ---------------------------------------------------------------- Consumer

  int  ready_mode = 0;
  bit  in_quartet = 0;
  int  out_lane;
  int  out_index;
  int  quartets_out = 0;
  quartet_t current;
  int  order [$];

  always @(negedge clk) begin
    case (ready_mode)
      0: out_ready = 1'b1;
      1: out_ready = cycle[0];
      default: out_ready = $urandom_range(3) == 0;
    endcase
    if (rst_n && out_valid && out_ready) begin
      if (out_first) begin
        check(!in_quartet, "header beat inside a quartet");
        in_quartet = 1;
        out_lane = int'(out_data[33:32]);
        out_index = 0;
        check(out_data[127:34] == '0, "header beat has bits set above bit 33");
        check(out_expected.size() != 0, "quartet out that no lane sent");
        if (out_expected.size() != 0) begin
          automatic int at = -1;
          // The first waiting quartet of this lane
          for (int n = 0; n < out_expected.size() && at < 0; n++) begin
            if (lane_of_expected[n] == out_lane)
              at = n;
          end
          check(at >= 0, $sformatf("quartet from lane %0d that it never sent", out_lane));
          if (at >= 0) begin
            current = out_expected[at];
            out_expected.delete(at);
            lane_of_expected.delete(at);
            check(out_data[31:0] == current.header, $sformatf("header %08h, expected %08h", out_data[31:0], current.header));
            order.push_back(out_lane);
          end
        end
        check(!out_last || current.count == 0, "out_last on a header beat");
      end else begin
        check(in_quartet, "integral beat outside a quartet");
        for (int w = 0; w < 4; w++) begin
          automatic logic [31:0] expected = (out_index < current.count) ? current.value[out_index] : 32'd0;
          check(out_data[32 * w +: 32] == expected,
                $sformatf("lane %0d integral %0d is %08h, expected %08h", out_lane, out_index, out_data[32 * w +: 32], expected));
          out_index++;
        end
        check(out_last == (out_index >= current.count), $sformatf("out_last %b after %0d of %0d integrals", out_last, out_index, current.count));
        if (out_last) begin
          in_quartet = 0;
          quartets_out++;
        end
      end
    end
  end

  // ---------------------------------------------------------------- Test

  int counts [8] = '{1, 3, 6, 9, 36, 81, 216, 1296};

  task automatic queue_quartet(input int l, input int count);
    automatic quartet_t q = make_quartet(count);
    lane_queue[l].push_back(q);
    out_expected.push_back(q);
    lane_of_expected.push_back(l);
  endtask

  task automatic wait_empty();
    automatic int guard = 0;
    while ((out_expected.size() != 0 || in_quartet) && guard < 200000) begin
      @(negedge clk);
      guard++;
    end
    check(guard < 200000, "quartets still in the FIFO");
    repeat (4) @(negedge clk);
  endtask

  initial begin
    rst_n = 1'b0;
    test_mode = 1'b0;
    bist_active = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_waddr = '0;
    bist_raddr = '0;
    bist_wdata = '0;
    for (int l = 0; l < 4; l++) begin
      lane_beat[l] = 0;
      lane_offered[l] = 0;
      lane_ready_seen[l] = 0;
      lane_hold[l] = 0;
    end
    repeat (6) @(negedge clk);
    check(!out_valid && res_ready == 4'd0, "out_valid or res_ready high in reset");
    rst_n = 1'b1;
    lanes_on = 1;

    // Two lanes finish together: the lower one goes first, whole
    for (int mode = 0; mode < 3; mode++) begin
      $display("outfifo_tb: two lanes finish together, ready mode %0d", mode);
      ready_mode = mode;
      lanes_on = 0;
      order.delete();
      queue_quartet(2, 36);
      queue_quartet(1, 9);
      queue_quartet(3, 1);
      @(negedge clk);
      lanes_on = 1;
      wait_empty();
      check(order.size() == 3 && order[0] == 1 && order[1] == 2 && order[2] == 3,
            $sformatf("quartet order %p, expected lanes 1, 2, 3", order));
    end

    // Random traffic on all lanes, out_ready toggling every cycle
    for (int mode = 0; mode < 3; mode++) begin
      $display("outfifo_tb: random quartets, ready mode %0d", mode);
      ready_mode = mode;
      for (int n = 0; n < 60; n++) begin
        automatic int l = $urandom_range(3);
        queue_quartet(l, counts[$urandom_range(n % 8 == 7 ? 7 : 6)]);
        lane_hold[l] = cycle + $urandom_range(40);
      end
      wait_empty();
    end
    check(!not_empty, "not_empty high once drained");

    // BIST clears the FIFO and reaches both regfiles
    $display("outfifo_tb: BIST");
    ready_mode = 2;
    queue_quartet(0, 216);
    repeat (30) @(negedge clk);
    check(not_empty, "not_empty low with a quartet inside");
    lanes_on = 0;
    bist_active = 1'b1;
    @(negedge clk);
    check(!out_valid && res_ready == 4'd0, "out_valid or res_ready high during BIST");
    bist_wen = 1'b1;
    bist_waddr = 7'd99;
    bist_wdata = 64'hC3A5_5A3C_0FF0_F00F;
    @(negedge clk);
    bist_wen = 1'b0;
    bist_ren = 1'b1;
    bist_raddr = 7'd99;
    @(negedge clk);
    bist_ren = 1'b0;
    @(negedge clk);
    check(bist_rdata == {2{64'hC3A5_5A3C_0FF0_F00F}}, $sformatf("BIST read back %032h", bist_rdata));
    repeat (5) @(negedge clk);
    check(!out_valid, "out_valid during BIST");
    bist_active = 1'b0;
    for (int l = 0; l < 4; l++) begin
      lane_queue[l].delete();
      lane_beat[l] = 0;
    end
    out_expected.delete();
    lane_of_expected.delete();
    in_quartet = 0;
    @(negedge clk);
    check(!not_empty && !out_valid, "FIFO not empty after BIST");
    lanes_on = 1;
    ready_mode = 1;
    queue_quartet(3, 18);
    queue_quartet(0, 6);
    wait_empty();

    $display("outfifo_tb: %0d quartets out, %0d checks", quartets_out, checks);
    $display("outfifo: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0)
      $error("outfifo_tb: %0d failures", failures);
    $finish;
  end

  initial begin
    #5000000;
    $display("outfifo_tb: FAIL timeout");
    $display("outfifo: 0 passed, 1 failed");
    $error("outfifo_tb: timeout");
    $finish;
  end

endmodule
