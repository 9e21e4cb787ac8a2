// Lane testbench

module tb_lane;

  parameter int FMA_PIPES = 2;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         feed_valid = 1'b0;
  logic [63:0]  feed_data = '0;
  logic         feed_credit;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic         res_last;
  logic [63:0]  res_data;
  logic [1:0]   fma_issue;
  logic         bist_start = 1'b0;
  logic         bist_busy;
  logic         bist_done;
  logic [7:0]   bist_fail;
  logic [7:0]   bist_address;
  logic [2:0]   bist_select = 3'd0;
  logic [23:0]  scan_out;

  eri_lane #(.FMA_PIPES(FMA_PIPES)) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out),
    .feed_valid  (feed_valid),
    .feed_data   (feed_data),
    .feed_credit (feed_credit),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_last    (res_last),
    .res_data    (res_data),
    .fma_issue   (fma_issue),
    .bist_start  (bist_start),
    .bist_busy   (bist_busy),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .bist_select (bist_select),
    .bist_address(bist_address)
  );

  always #5 clk = ~clk;

  string       feed_file;
  string       exp_file;
  int          stall_percent;
  int          gap_percent;
  int          seed;
  int          records;
  int          beats [$];
  logic [63:0] feed_beats [$];
  logic [63:0] expect_data [$];
  int          expect_last [$];
  longint      useful;
  int          credits;
  int          received;
  int          errors;
  longint      cycles;
  longint      issued;
  longint      first_cycle;
  longint      last_cycle;
  bit          started;
  int          bist_before;
  int          bist_mid;
  int          expect_fail;
  int          expect_bank;
  int          expect_address;
  bit          restart;
  bit          restart_done;

  // Read the case files
  initial begin
    int fd;
    int count;
    int n;
    logic [63:0] value;
    int last;
    if (!$value$plusargs("feed=%s", feed_file) || !$value$plusargs("exp=%s", exp_file)) begin
      $fatal(1, "tb_lane: +feed= and +exp= are required");
    end
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("bist=%d", bist_before)) bist_before = 0;
    if (!$value$plusargs("bist_mid=%d", bist_mid)) bist_mid = 0;
    if (!$value$plusargs("expect_fail=%h", expect_fail)) expect_fail = 0;
    if (!$value$plusargs("expect_bank=%d", expect_bank)) expect_bank = 0;
    if (!$value$plusargs("expect_address=%d", expect_address)) expect_address = 0;
    void'($urandom(seed));
    fd = $fopen(feed_file, "r");
    if (fd == 0) $fatal(1, "tb_lane: cannot open %s", feed_file);
    void'($fscanf(fd, "%d", records));
    for (int r = 0; r < records; r++) begin
      void'($fscanf(fd, "%d", count));
      beats.push_back(count);
      for (int k = 0; k < count; k++) begin
        void'($fscanf(fd, "%h", value));
        feed_beats.push_back(value);
      end
    end
    $fclose(fd);
    fd = $fopen(exp_file, "r");
    if (fd == 0) $fatal(1, "tb_lane: cannot open %s", exp_file);
    void'($fscanf(fd, "%d %d", n, useful));
    for (int k = 0; k < n; k++) begin
      void'($fscanf(fd, "%h %d", value, last));
      expect_data.push_back(value);
      expect_last.push_back(last);
    end
    $fclose(fd);
    $display("tb_lane: %0d records, %0d result beats expected, FMA_PIPES=%0d", records, n, FMA_PIPES);
  end

  // Run the memory test and check its result
  task automatic run_bist(input int fail_mask, input int bank, input int address);
    @(posedge clk);
    bist_start <= 1'b1;
    @(posedge clk);
    bist_start <= 1'b0;
    wait (bist_busy);
    wait (bist_done);
    @(posedge clk);
    bist_select <= 3'(bank);
    repeat (3) @(posedge clk);
    $display("tb_lane: BIST done, fail %02x, bank %0d first failing address %0d", bist_fail, bank, bist_address);
    if (bist_fail !== 8'(fail_mask) || (fail_mask != 0 && bist_address !== 8'(address))) begin
      $display("tb_lane: BIST expected fail %02x address %0d", fail_mask, address);
      errors++;
    end
  endtask

  // Reset, then feed one record per credit; a restart begins the records again
  initial begin
    int index;
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);
    if (bist_before != 0) begin
      run_bist(expect_fail, expect_bank, expect_address);
    end
    forever begin
      index = 0;
      credits = 1;
      restart = 1'b0;
      for (int r = 0; r < records && !restart; r++) begin
        while (credits == 0 && !restart) @(posedge clk);
        credits = credits - 1;
        for (int k = 0; k < beats[r] && !restart; k++) begin
          while (($urandom % 100) < gap_percent) begin
            feed_valid <= 1'b0;
            @(posedge clk);
          end
          feed_valid <= 1'b1;
          feed_data <= feed_beats[index];
          index++;
          @(posedge clk);
          if (!started) begin
            started = 1'b1;
            first_cycle = cycles;
          end
        end
        feed_valid <= 1'b0;
      end
      wait (restart_done);
      restart_done = 1'b0;
      @(posedge clk);
    end
  end

  // Start a memory test in the middle of the traffic, then send every record again
  initial begin
    if (bist_mid != 0) begin
      wait (started);
      repeat (bist_mid) @(posedge clk);
      restart = 1'b1;
      @(posedge clk);
      feed_valid <= 1'b0;
      $display("tb_lane: BIST start after %0d of %0d beats", received, expect_data.size());
      run_bist(0, 0, 0);
      received = 0;
      started = 1'b0;
      issued = 0;
      restart_done = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (feed_credit && !restart) credits = credits + 1;
  end

  // Check every result beat
  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (rst_n && !restart) issued <= issued + longint'(fma_issue);
    if (res_valid && res_ready) begin
      if (received >= expect_data.size()) begin
        $display("tb_lane: extra beat %016x", res_data);
        errors++;
      end else if (res_data !== expect_data[received] || res_last !== expect_last[received][0]) begin
        $display("tb_lane: beat %0d got %016x last %0d, expected %016x last %0d", received, res_data,
                 res_last, expect_data[received], expect_last[received]);
        errors++;
      end
      received++;
      last_cycle <= cycles;
    end
    res_ready <= ($urandom % 100) >= stall_percent;
  end

  initial begin
    cycles = 0;
    issued = 0;
    received = 0;
    errors = 0;
    started = 1'b0;
    wait (rst_n);
    fork
      begin
        wait (expect_data.size() > 0 && received == expect_data.size());
        repeat (50) @(posedge clk);
      end
      begin
        repeat (4000000) @(posedge clk);
        $display("tb_lane: timeout with %0d of %0d beats", received, expect_data.size());
        errors++;
      end
    join_any
    $display("tb_lane: %0d cycles from first feed beat to last result, %0d FMAs issued, %0d useful",
             last_cycle - first_cycle, issued, useful);
    $display("tb_lane: utilization %0.3f of %0d pipes", real'(useful) / (real'(FMA_PIPES) * real'(last_cycle - first_cycle)),
             FMA_PIPES);
    if (issued != useful) begin
      $display("tb_lane: issued FMAs differ from the model's count");
      errors++;
    end
    if (errors != 0) begin
      $display("tb_lane: FAIL, %0d errors", errors);
      $fatal(1, "tb_lane failed");
    end
    $display("tb_lane: PASS, %0d beats", received);
    $finish;
  end

endmodule
