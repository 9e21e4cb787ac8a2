// TAP and BIST controller testbench

`timescale 1ns/1ps

module tb_tap_bist;

  localparam real CLK_HALF = 0.5555;
  localparam int RUN_CYCLES = 300;
  localparam logic [7:0] PARKED_CONTROL = {1'b0, 6'd4, 1'b1};

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic tck = 1'b0;
  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic tdo_en;
  logic clk_running = 1'b1;

  always #(CLK_HALF) if (clk_running) clk = ~clk;

  // Controller and TAP
  logic         ahb_start = 1'b0;
  logic         tap_request;
  logic         tap_ack;
  logic         bist_active;
  logic [3:0]   lane_start;
  logic [3:0]   lane_busy = '0;
  logic [3:0]   lane_done = '0;
  logic [31:0]  lane_fail = '0;
  logic [11:0]  lane_select;
  logic [31:0]  lane_address = '0;
  logic         hub_start;
  logic         hub_busy = 1'b0;
  logic         hub_done = 1'b0;
  logic [1:0]   grid_fail = '0;
  logic [15:0]  grid_address = '0;
  logic [1:0]   fifo_fail = '0;
  logic [13:0]  fifo_address = '0;
  logic         status_busy;
  logic         status_done;
  logic         status_tap;
  logic [35:0]  status_fail;
  logic [287:0] status_address;

  eri_bist_ctrl u_bist (
    .clk(clk), .rst_n(rst_n), .ahb_start(ahb_start), .tap_request(tap_request), .tap_ack(tap_ack),
    .bist_active(bist_active), .lane_start(lane_start), .lane_busy(lane_busy), .lane_done(lane_done),
    .lane_fail(lane_fail), .lane_select(lane_select), .lane_address(lane_address), .hub_start(hub_start),
    .grid_busy(hub_busy), .grid_done(hub_done), .grid_fail(grid_fail), .grid_address(grid_address),
    .fifo_busy(hub_busy), .fifo_done(hub_done), .fifo_fail(fifo_fail), .fifo_address(fifo_address),
    .status_busy(status_busy), .status_done(status_done), .status_tap(status_tap), .status_fail(status_fail),
    .status_address(status_address)
  );

  eri_tap u_tap (
    .tck(tck), .trst_n(trst_n), .tms(tms), .tdi(tdi), .test_mode(1'b0), .tdo(tdo), .tdo_en(tdo_en),
    .bist_request(tap_request), .bist_ack(tap_ack), .status_busy(status_busy), .status_done(status_done),
    .status_fail(status_fail), .status_address(status_address)
  );

  // Engine stand-ins: registered ports, a short run, programmed results
  logic [7:0]  lane_result_fail [4];
  logic [7:0]  lane_result_address [4][8];
  int          run_left;
  logic        start_q;
  int          runs = 0;
  logic        judge_starts = 1'b0;

  always @(posedge clk) begin
    start_q <= lane_start[0];
    if (judge_starts && lane_start[0])
      runs <= runs + 1;
    if (!rst_n) begin
      run_left <= 0;
      lane_busy <= '0;
      hub_busy <= 1'b0;
    end else if (start_q) begin
      run_left <= RUN_CYCLES;
      lane_busy <= '1;
      hub_busy <= 1'b1;
      lane_done <= '0;
      hub_done <= 1'b0;
    end else if (run_left > 1) begin
      run_left <= run_left - 1;
    end else if (run_left == 1) begin
      run_left <= 0;
      lane_busy <= '0;
      hub_busy <= 1'b0;
      lane_done <= '1;
      hub_done <= 1'b1;
      for (int lane = 0; lane < 4; lane++)
        lane_fail[lane*8 +: 8] <= lane_result_fail[lane];
    end
    for (int lane = 0; lane < 4; lane++)
      lane_address[lane*8 +: 8] <= lane_result_address[lane][lane_select[lane*3 +: 3]];
  end

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_result_fail[lane] = 8'(1 << lane);
      for (int bank = 0; bank < 8; bank++)
        lane_result_address[lane][bank] = 8'(16 * lane + bank + 1);
    end
    grid_fail = 2'b10;
    grid_address = {8'd99, 8'd0};
    fifo_fail = 2'b01;
    fifo_address = {7'd0, 7'd42};
  end

  int failures = 0;

  task automatic check(string name, logic [63:0] value, logic [63:0] expected);
    if (value !== expected) begin
      failures++;
      $display("FAIL %s: %h, expected %h", name, value, expected);
    end
  endtask

  // JTAG driver, 50 MHz
  task automatic tck_cycle(logic tms_value, logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #5;
    tdo_value = tdo;
    #5 tck = 1'b1;
    #10 tck = 1'b0;
  endtask

  task automatic tms_step(logic tms_value);
    logic unused;
    tck_cycle(tms_value, 1'b0, unused);
  endtask

  task automatic shift(input logic [63:0] data_in, input int length, output logic [63:0] data_out);
    logic bit_out;
    data_out = '0;
    for (int index = 0; index < length; index++) begin
      tck_cycle(index == length - 1, data_in[index], bit_out);
      data_out[index] = bit_out;
    end
    tms_step(1'b1);
    tms_step(1'b0);
  endtask

  task automatic scan_ir(input logic [3:0] code, output logic [3:0] captured);
    logic [63:0] out;
    tms_step(1'b1);
    tms_step(1'b1);
    tms_step(1'b0);
    tms_step(1'b0);
    shift(64'(code), 4, out);
    captured = out[3:0];
  endtask

  task automatic scan_dr(input logic [63:0] data_in, input int length, output logic [63:0] data_out);
    tms_step(1'b1);
    tms_step(1'b0);
    tms_step(1'b0);
    shift(data_in, length, data_out);
  endtask

  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  // Poll BIST_STATUS until done
  task automatic poll_done(output logic [63:0] status);
    logic [3:0] captured;
    int polls = 0;
    scan_ir(4'b1001, captured);
    do begin
      scan_dr('0, 48, status);
      polls++;
    end while (!status[0] && polls < 200);
    if (!status[0]) begin
      failures++;
      $display("FAIL BIST never reported done over the TAP");
    end
  endtask

  string       test_name;
  logic [63:0] out;
  logic [3:0]  captured;
  logic [63:0] status;
  int          runs_before;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "tap";
    $display("tb_tap_bist: test %s", test_name);

    if (test_name == "power_up") begin
      // tck never runs; trst_n falls at power-up and is later released
      #1 trst_n = 1'b0;
      #3;
      check("tdo_en in trst_n", 64'(tdo_en), 64'd0);
      check("request in trst_n", 64'(tap_request), 64'd0);
      wait_clk(4);
      judge_starts = 1'b1;
      wait_clk(20);
      rst_n = 1'b1;
      wait_clk(500);
      #0.3 trst_n = 1'b1;
      wait_clk(500);
      rst_n = 1'b0;
      wait_clk(20);
      rst_n = 1'b1;
      wait_clk(2000);
      check("runs with tck stopped", 64'(runs), 64'd0);
      check("busy with tck stopped", 64'(status_busy), 64'd0);
      check("request with tck stopped", 64'(tap_request), 64'd0);
      check("tdo_en with tck stopped", 64'(tdo_en), 64'd0);
    end else begin
      // Bring the clk domain out of reset
      #1 trst_n = 1'b0;
      wait_clk(10);
      rst_n = 1'b1;
      judge_starts = 1'b1;
      #5 trst_n = 1'b1;

      // Park in Shift-DR, then reset with tck stopped
      $display("tb_tap_bist: trst_n with tck stopped");
      tms_step(1'b0);
      tms_step(1'b1);
      tms_step(1'b0);
      tms_step(1'b0);
      #15;
      check("tdo_en in Shift-DR", 64'(tdo_en), 64'd1);
      #20 trst_n = 1'b0;
      #1;
      check("tdo_en right after trst_n", 64'(tdo_en), 64'd0);
      #30 trst_n = 1'b1;

      // TMS on the first edge after release, straight to an IDCODE read
      tms_step(1'b0);
      scan_dr('0, 32, out);
      check("IDCODE after trst_n", out[31:0], 64'(eri_pkg::IDCODE));

      // IR capture and BYPASS, also for an unused code
      $display("tb_tap_bist: instruction register and BYPASS");
      scan_ir(4'b1111, captured);
      check("IR capture", 64'(captured), 64'b0001);
      scan_dr(64'hA5C3, 17, out);
      check("BYPASS", out[16:0], {47'd0, 16'hA5C3, 1'b0});
      scan_ir(4'b0101, captured);
      scan_dr(64'h3, 3, out);
      check("unused code is BYPASS", out[2:0], 64'b110);
      for (int step = 0; step < 5; step++)
        tms_step(1'b1);
      tms_step(1'b0);
      scan_dr('0, 32, out);
      check("IDCODE after Test-Logic-Reset by TMS", out[31:0], 64'(eri_pkg::IDCODE));

      // TAP-started run, then results through BIST_STATUS
      $display("tb_tap_bist: run from the TAP");
      runs_before = runs;
      scan_ir(4'b1000, captured);
      scan_dr({56'd0, 1'b0, 6'd33, 1'b1}, 8, out);
      scan_dr({56'd0, 1'b0, 6'd33, 1'b0}, 8, out);
      check("BIST_CTRL capture while busy", out[7:0], {56'd0, 1'b0, 6'd33, 1'b1});
      poll_done(status);
      check("runs from the TAP", 64'(runs - runs_before), 64'd1);
      check("status busy", 64'(status[1]), 64'd0);
      check("status fail", 64'(status[2]), 64'd1);
      check("status fail bits", 64'(status[38:3]), {28'd0, 36'h6_0804_0201});
      check("status address of macro 33", 64'(status[46:39]), 64'd99);
      check("status bit 47", 64'(status[47]), 64'd0);
      check("started from the TAP", 64'(status_tap), 64'd1);
      scan_ir(4'b1000, captured);
      scan_dr({56'd0, 1'b0, 6'd21, 1'b0}, 8, out);
      scan_ir(4'b1001, captured);
      scan_dr('0, 48, status);
      check("status address of macro 21", 64'(status[46:39]), 64'(16 * 2 + 5 + 1));
      check("lane 2 bank 5 in the controller", 64'(status_address[21*8 +: 8]), 64'd38);
      check("FIFO macro 34 address", 64'(status_address[34*8 +: 8]), 64'd42);
      check("no run without START", 64'(runs - runs_before), 64'd1);

      // Update-DR acts on its falling edge, so a run starts with tck parked low there
      $display("tb_tap_bist: BIST_CTRL update with tck parked in Update-DR");
      runs_before = runs;
      scan_ir(4'b1000, captured);
      tms_step(1'b1);
      tms_step(1'b0);
      tms_step(1'b0);
      for (int index = 0; index < 8; index++)
        tck_cycle(index == 7, PARKED_CONTROL[index], out[index]);
      tms_step(1'b1);
      wait_clk(40);
      check("request with tck parked in Update-DR", 64'(tap_request), 64'd1);
      check("run with tck parked in Update-DR", 64'(runs - runs_before), 64'd1);
      tms_step(1'b0);
      poll_done(status);
      check("status address of macro 4 after a parked update", 64'(status[46:39]), 64'(16 * 0 + 4 + 1));
      check("one run from a parked update", 64'(runs - runs_before), 64'd1);

      // AHB start, and a start while running is ignored
      $display("tb_tap_bist: run from AHB");
      runs_before = runs;
      @(posedge clk);
      #0.1 ahb_start = 1'b1;
      @(posedge clk);
      #0.1 ahb_start = 1'b0;
      wait_clk(50);
      #0.1 ahb_start = 1'b1;
      @(posedge clk);
      #0.1 ahb_start = 1'b0;
      wait (status_done);
      wait_clk(10);
      check("runs from AHB", 64'(runs - runs_before), 64'd1);
      check("started from AHB", 64'(status_tap), 64'd0);

      // clk reset while the request waits: acknowledged without a run
      $display("tb_tap_bist: clk reset during the handshake");
      runs_before = runs;
      rst_n = 1'b0;
      wait_clk(2);
      scan_ir(4'b1000, captured);
      scan_dr({56'd0, 1'b0, 6'd0, 1'b1}, 8, out);
      wait_clk(20);
      rst_n = 1'b1;
      #400;
      for (int step = 0; step < 6; step++)
        tms_step(1'b0);
      check("request answered after reset", 64'(tap_request), 64'd0);
      check("no run from a request held over reset", 64'(runs - runs_before), 64'd0);
      check("status kept over reset", 64'(status_done), 64'd1);

      // clk reset just after a run started, while the request is still high
      runs_before = runs;
      scan_ir(4'b1000, captured);
      fork
        scan_dr({56'd0, 1'b0, 6'd0, 1'b1}, 8, out);
        begin
          wait (lane_start[0]);
          wait_clk(2);
          rst_n = 1'b0;
          check("request still high in reset", 64'(tap_request), 64'd1);
          wait_clk(12);
          rst_n = 1'b1;
        end
      join
      #1000;
      check("one run for a request cut by reset", 64'(runs - runs_before), 64'd1);
      check("aborted run is not done", 64'(status_done), 64'd0);
      check("aborted run is not busy", 64'(status_busy), 64'd0);

      // trst_n during a run: the run ends normally and nothing restarts
      $display("tb_tap_bist: trst_n during a run");
      runs_before = runs;
      scan_ir(4'b1000, captured);
      scan_dr({56'd0, 1'b0, 6'd0, 1'b1}, 8, out);
      wait (status_busy);
      #2 trst_n = 1'b0;
      #1;
      check("request falls at once", 64'(tap_request), 64'd0);
      #40 trst_n = 1'b1;
      wait (status_done);
      wait_clk(100);
      check("run continues over trst_n", 64'(runs - runs_before), 64'd1);

      // rst_n alone after a TAP run
      runs_before = runs;
      rst_n = 1'b0;
      wait_clk(10);
      rst_n = 1'b1;
      wait_clk(200);
      check("no run from rst_n alone", 64'(runs - runs_before), 64'd0);
      check("done kept over rst_n", 64'(status_done), 64'd1);
      tms_step(1'b0);
      scan_ir(4'b1001, captured);
      scan_dr('0, 48, status);
      check("TAP still reads the status after rst_n", 64'(status[0]), 64'd1);
    end

    $display("tb_tap_bist: %0d runs seen", runs);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #400000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
