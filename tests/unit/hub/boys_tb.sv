// Boys unit testbench

`timescale 1ns / 1ps

module boys_tb;

  localparam int MAX_VECTORS = 1024;
  localparam int WORDS = 12;
  localparam int ORDERS = 9;

  logic clk = 1'b0;
  always #0.5 clk = !clk;

  logic         rst_n;
  logic         scan_en;
  logic         test_mode;
  logic         bist_active;
  logic         req_valid;
  logic         req_ready;
  logic [31:0]  req_t;
  logic [31:0]  req_k;
  logic [1:0]   req_lane;
  logic         result_valid;
  logic [1:0]   result_lane;
  logic [31:0]  result;
  logic         error_nan;
  logic         grid_valid;
  logic         grid_write;
  logic [10:0]  grid_index;
  logic [31:0]  grid_wdata;
  logic [31:0]  grid_rdata;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic [127:0] bist_wdata;
  logic [255:0] bist_rdata;

  eri_boys u_dut (.*);

  // Vectors: count, then T, K, invalid flag and nine results per vector
  logic [31:0] grid_words [2048];
  logic [31:0] vector_words [1 + MAX_VECTORS * WORDS];
  int vector_count;

  int failures = 0;
  int checks = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20)
      $display("boys_tb: FAIL %s", message);
  endtask

  // ---------------------------------------------------------------- Results

  logic [3:0] lane_busy = 4'd0;
  int lane_vector [4];
  int lane_beat [4];
  int burst_lane = -1;
  int bursts_done = 0;
  int nan_pulses = 0;
  int nan_expected = 0;
  longint last_burst_cycle = 0;
  longint cycle = 0;
  longint accept_cycle [4];
  longint shortest_wait = 1000;

  // Note the cycle in which each request is taken
  always @(posedge clk) begin
    if (req_valid && req_ready)
      accept_cycle[req_lane] = cycle;
  end

  always @(negedge clk) begin
    cycle++;
    if (error_nan)
      nan_pulses++;

    // Nine beats per burst on consecutive cycles
    if (burst_lane >= 0 && !(result_valid && int'(result_lane) == burst_lane))
      fail($sformatf("burst of lane %0d broken at beat %0d", burst_lane, lane_beat[burst_lane]));
    if (result_valid) begin
      automatic int l = int'(result_lane);
      if (!lane_busy[l]) begin
        fail($sformatf("result for idle lane %0d", l));
      end else begin
        automatic int v = lane_vector[l];
        automatic int b = lane_beat[l];
        automatic logic [31:0] expected = vector_words[1 + v * WORDS + 3 + b];
        automatic longint wait_cycles = cycle - accept_cycle[l];
        checks++;

        // The dispatcher still sends the record's feed beats in the first
        // RECORD_BEATS cycles after the request, so no burst may start there
        if (b == 0) begin
          checks++;
          if (wait_cycles < shortest_wait)
            shortest_wait = wait_cycles;
          if (wait_cycles < eri_pkg::RECORD_BEATS)
            fail($sformatf("vector %0d T=%08h: burst %0d cycles after the request, expected at least %0d",
                           v, vector_words[1 + v * WORDS], wait_cycles, eri_pkg::RECORD_BEATS));
        end
        if (result !== expected)
          fail($sformatf("vector %0d T=%08h K=%08h order %0d: got %08h, expected %08h",
                         v, vector_words[1 + v * WORDS], vector_words[2 + v * WORDS], 8 - b, result, expected));
        if (b == ORDERS - 1) begin
          lane_busy[l] = 1'b0;
          burst_lane = -1;
          bursts_done++;
          last_burst_cycle = cycle;
        end else begin
          lane_beat[l] = b + 1;
          burst_lane = l;
        end
      end
    end
  end

  int gated_edges = 0;
  always @(posedge u_dut.gclk) gated_edges++;

  // ---------------------------------------------------------------- Drivers

  task automatic idle_inputs();
    req_valid = 1'b0;
    grid_valid = 1'b0;
    grid_write = 1'b0;
    bist_ce = 1'b0;
    bist_we = 1'b0;
  endtask

  task automatic load_grid(input int gap_percent);
    for (int i = 0; i < 2048; i++) begin
      @(negedge clk);
      while ($urandom_range(99) < gap_percent) begin
        grid_valid = 1'b0;
        @(negedge clk);
      end
      grid_valid = 1'b1;
      grid_write = 1'b1;
      grid_index = 11'(i);
      grid_wdata = grid_words[i];
    end
    @(negedge clk);
    grid_valid = 1'b0;
    grid_write = 1'b0;
  endtask

  task automatic check_grid_reads(input int count);
    for (int n = 0; n < count; n++) begin
      automatic int i = $urandom_range(2047);
      @(negedge clk);
      grid_valid = 1'b1;
      grid_write = 1'b0;
      grid_index = 11'(i);
      @(negedge clk);
      grid_valid = 1'b0;
      @(negedge clk);
      checks++;
      if (grid_rdata !== grid_words[i])
        fail($sformatf("grid read %0d: got %08h, expected %08h", i, grid_rdata, grid_words[i]));
    end
  endtask

  // Send vectors [first, last) with one primitive in flight per lane.
  // With interfere set, grid reads are mixed in and checked two cycles later.
  task automatic run_vectors(input int first, input int last, input int gap_percent, input bit interfere);
    automatic int next = first;
    automatic int pending_read = -1;
    automatic int returning_read = -1;
    while (next < last || lane_busy != 4'd0) begin
      @(negedge clk);
      if (returning_read >= 0) begin
        checks++;
        if (grid_rdata !== grid_words[returning_read])
          fail($sformatf("grid read %0d under traffic: got %08h", returning_read, grid_rdata));
      end
      returning_read = pending_read;
      pending_read = -1;
      grid_valid = 1'b0;
      if (interfere && $urandom_range(99) < 30) begin
        pending_read = $urandom_range(2047);
        grid_valid = 1'b1;
        grid_write = 1'b0;
        grid_index = 11'(pending_read);
      end
      req_valid = 1'b0;
      if (next < last && lane_busy != 4'hF && req_ready && $urandom_range(99) >= gap_percent) begin
        automatic int l = 0;
        while (lane_busy[l])
          l++;
        req_valid = 1'b1;
        req_t = vector_words[1 + next * WORDS];
        req_k = vector_words[2 + next * WORDS];
        req_lane = 2'(l);
        nan_expected += int'(vector_words[3 + next * WORDS]);
        lane_busy[l] = 1'b1;
        lane_vector[l] = next;
        lane_beat[l] = 0;
        next++;
      end
    end
    @(negedge clk);
    grid_valid = 1'b0;
    req_valid = 1'b0;
  endtask

  // ---------------------------------------------------------------- Test

  longint start_cycle;
  real cycles_per_primitive;

  initial begin
    $readmemh({`VECTOR_DIR, "/grid.hex"}, grid_words);
    $readmemh({`VECTOR_DIR, "/vectors.hex"}, vector_words);
    vector_count = int'(vector_words[0]);
    $display("boys_tb: %0d vectors", vector_count);

    rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    bist_active = 1'b0;
    bist_addr = 8'd0;
    bist_wdata = '0;
    req_t = '0;
    req_k = '0;
    req_lane = '0;
    grid_index = '0;
    grid_wdata = '0;
    idle_inputs();
    repeat (8) @(negedge clk);
    rst_n = 1'b1;

    $display("boys_tb: loading the grid");
    load_grid(20);
    check_grid_reads(200);

    $display("boys_tb: all vectors with gaps and grid reads");
    run_vectors(0, vector_count, 30, 1'b1);

    // Throughput on the Taylor path, every lane kept busy
    $display("boys_tb: throughput");
    start_cycle = cycle;
    run_vectors(0, vector_count, 0, 1'b0);
    cycles_per_primitive = real'(last_burst_cycle - start_cycle) / real'(vector_count);
    $display("boys_tb: mixed vectors: %0d primitives in %0d cycles, %.1f cycles per primitive",
             vector_count, last_burst_cycle - start_cycle, cycles_per_primitive);
    if (cycles_per_primitive > 64.0)
      fail("mixed throughput below one primitive per 64 cycles");

    begin
      automatic int count = 0;
      automatic int index [$];
      for (int v = 0; v < vector_count; v++) begin
        if (vector_words[1 + v * WORDS] < 32'h4200_0000 && vector_words[3 + v * WORDS] == 0)
          index.push_back(v);
      end
      // Copy the Taylor vectors to the end of the table and run them alone
      count = index.size();
      for (int n = 0; n < count; n++) begin
        for (int w = 0; w < WORDS; w++)
          vector_words[1 + (vector_count + n) * WORDS + w] = vector_words[1 + index[n] * WORDS + w];
      end
      start_cycle = cycle;
      run_vectors(vector_count, vector_count + count, 0, 1'b0);
      cycles_per_primitive = real'(last_burst_cycle - start_cycle) / real'(count);
      $display("boys_tb: Taylor vectors: %0d primitives in %0d cycles, %.1f cycles per primitive",
               count, last_burst_cycle - start_cycle, cycles_per_primitive);
      if (cycles_per_primitive > 64.0)
        fail("Taylor throughput below one primitive per 64 cycles");
    end

    // BIST takes the SRAMs and clears the unit, even with work in flight
    $display("boys_tb: BIST port and clear");
    begin
      automatic int sent = 0;
      @(negedge clk);
      req_valid = 1'b1;
      req_t = 32'h40A0_0000;
      req_k = 32'h3F80_0000;
      req_lane = 2'd0;
      @(negedge clk);
      req_valid = 1'b0;
      repeat (20) @(negedge clk);
      bist_active = 1'b1;
      lane_busy = 4'd0;
      @(negedge clk);
      checks++;
      if (req_ready)
        fail("req_ready high during BIST");
      bist_ce = 1'b1;
      bist_we = 1'b1;
      bist_addr = 8'd77;
      bist_wdata = {4{32'hA5C3_0F96}};
      @(negedge clk);
      bist_we = 1'b0;
      @(negedge clk);
      bist_ce = 1'b0;
      @(negedge clk);
      checks++;
      if (bist_rdata !== {2{bist_wdata}})
        fail($sformatf("BIST read back %064h", bist_rdata));
      repeat (200) begin
        @(negedge clk);
        if (result_valid)
          sent++;
      end
      checks++;
      if (sent != 0)
        fail("results during BIST");
      bist_active = 1'b0;
    end

    load_grid(0);
    run_vectors(0, 40, 10, 1'b1);

    // The clock stops once the unit is idle
    repeat (20) @(negedge clk);
    gated_edges = 0;
    repeat (50) @(negedge clk);
    checks++;
    if (gated_edges != 0)
      fail($sformatf("%0d gated clock edges while idle", gated_edges));

    checks++;
    if (nan_pulses != nan_expected)
      fail($sformatf("%0d error_nan pulses, expected %0d", nan_pulses, nan_expected));

    $display("boys_tb: shortest wait from request to burst %0d cycles", shortest_wait);
    $display("boys_tb: %0d bursts, %0d checks", bursts_done, checks);
    $display("boys: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0)
      $error("boys_tb: %0d failures", failures);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #2000000;
    $display("boys_tb: FAIL timeout");
    $display("boys: 0 passed, 1 failed");
    $error("boys_tb: timeout");
    $finish;
  end

endmodule
