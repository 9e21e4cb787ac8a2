// BIST engine testbench on the macro models

`timescale 1ns/1ps

module tb_bist_engine;

  localparam real HALF_PERIOD = 0.5555;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;

  always #(HALF_PERIOD) clk = ~clk;

  // Eight lane banks on one single-port engine
  logic        lane_busy;
  logic        lane_done;
  logic [7:0]  lane_fail;
  logic [63:0] lane_first;
  logic        lane_ce;
  logic        lane_we;
  logic [7:0]  lane_addr;
  logic [31:0] lane_wdata;
  logic [255:0] lane_rdata;

  eri_bist_engine #(.ADDR_BITS(8), .DATA_BITS(32), .MACROS(8), .TWO_PORT(0)) u_lane_engine (
    .clk(clk), .rst_n(rst_n), .start(start), .busy(lane_busy), .done(lane_done), .fail(lane_fail),
    .first_fail_addr(lane_first), .mem_ce(lane_ce), .mem_we(lane_we), .mem_addr(lane_addr),
    .mem_wdata(lane_wdata), .mem_ren(), .mem_raddr(), .mem_rdata(lane_rdata)
  );

  for (genvar bank = 0; bank < 8; bank++) begin : g_lane
    eri_sram_256x32 u_bank (
      .clk(clk), .test_mode(1'b0), .bist_active(1'b1), .ce(1'b0), .we(1'b0), .addr(8'd0), .wdata(32'd0),
      .rdata(lane_rdata[bank*32 +: 32]), .bist_ce(lane_ce), .bist_we(lane_we), .bist_addr(lane_addr),
      .bist_wdata(lane_wdata)
    );
  end

  // Two grid SRAMs on a single-port engine
  logic         grid_busy;
  logic         grid_done;
  logic [1:0]   grid_fail;
  logic [15:0]  grid_first;
  logic         grid_ce;
  logic         grid_we;
  logic [7:0]   grid_addr;
  logic [127:0] grid_wdata;
  logic [255:0] grid_rdata;

  eri_bist_engine #(.ADDR_BITS(8), .DATA_BITS(128), .MACROS(2), .TWO_PORT(0)) u_grid_engine (
    .clk(clk), .rst_n(rst_n), .start(start), .busy(grid_busy), .done(grid_done), .fail(grid_fail),
    .first_fail_addr(grid_first), .mem_ce(grid_ce), .mem_we(grid_we), .mem_addr(grid_addr),
    .mem_wdata(grid_wdata), .mem_ren(), .mem_raddr(), .mem_rdata(grid_rdata)
  );

  for (genvar sram = 0; sram < 2; sram++) begin : g_grid
    eri_sram_256x128 u_sram (
      .clk(clk), .test_mode(1'b0), .bist_active(1'b1), .ce(1'b0), .we(1'b0), .addr(8'd0), .wdata(128'd0),
      .rdata(grid_rdata[sram*128 +: 128]), .bist_ce(grid_ce), .bist_we(grid_we), .bist_addr(grid_addr),
      .bist_wdata(grid_wdata)
    );
  end

  // Two FIFO register files on a two-port engine
  logic         fifo_busy;
  logic         fifo_done;
  logic [1:0]   fifo_fail;
  logic [13:0]  fifo_first;
  logic         fifo_wen;
  logic [6:0]   fifo_waddr;
  logic [63:0]  fifo_wdata;
  logic         fifo_ren;
  logic [6:0]   fifo_raddr;
  logic [127:0] fifo_rdata;

  eri_bist_engine #(.ADDR_BITS(7), .DATA_BITS(64), .MACROS(2), .TWO_PORT(1)) u_fifo_engine (
    .clk(clk), .rst_n(rst_n), .start(start), .busy(fifo_busy), .done(fifo_done), .fail(fifo_fail),
    .first_fail_addr(fifo_first), .mem_ce(), .mem_we(fifo_wen), .mem_addr(fifo_waddr),
    .mem_wdata(fifo_wdata), .mem_ren(fifo_ren), .mem_raddr(fifo_raddr), .mem_rdata(fifo_rdata)
  );

  for (genvar file = 0; file < 2; file++) begin : g_fifo
    eri_regfile_128x64 u_file (
      .clk(clk), .test_mode(1'b0), .bist_active(1'b1), .wen(1'b0), .waddr(7'd0), .wdata(64'd0), .ren(1'b0),
      .raddr(7'd0), .rdata(fifo_rdata[file*64 +: 64]), .bist_wen(fifo_wen), .bist_waddr(fifo_waddr),
      .bist_wdata(fifo_wdata), .bist_ren(fifo_ren), .bist_raddr(fifo_raddr)
    );
  end

  // Expected results of each named test; the faults come from +fault
  string       test_name;
  logic [7:0]  expect_lane_fail;
  logic [63:0] expect_lane_first;
  logic [1:0]  expect_grid_fail;
  logic [15:0] expect_grid_first;
  logic [1:0]  expect_fifo_fail;
  logic [13:0] expect_fifo_first;

  int failures = 0;

  task automatic check(string name, logic [63:0] value, logic [63:0] expected);
    if (value !== expected) begin
      failures++;
      $display("FAIL %s: %h, expected %h", name, value, expected);
    end
  endtask

  int cycles;
  int lane_cycles;
  int fifo_cycles;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "clean";
    expect_lane_fail = '0;
    expect_lane_first = '0;
    expect_grid_fail = '0;
    expect_grid_first = '0;
    expect_fifo_fail = '0;
    expect_fifo_first = '0;
    case (test_name)
      "clean": ;
      "lane": begin
        expect_lane_fail[3] = 1'b1;
        expect_lane_first[3*8 +: 8] = 8'd77;
      end
      "order": begin
        expect_lane_fail[6] = 1'b1;
        expect_lane_first[6*8 +: 8] = 8'd200;
        expect_lane_fail[0] = 1'b1;
        expect_lane_first[0*8 +: 8] = 8'd255;
      end
      "grid": begin
        expect_grid_fail[1] = 1'b1;
        expect_grid_first[8 +: 8] = 8'd128;
      end
      "fifo": begin
        expect_fifo_fail = 2'b11;
        expect_fifo_first = {7'd0, 7'd127};
      end
      default: begin
        failures++;
        $display("FAIL unknown test %s", test_name);
      end
    endcase
    $display("tb_bist_engine: test %s", test_name);

    repeat (4) @(posedge clk);
    #0.05 rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // Two runs back to back: results must repeat
    for (int run = 0; run < 2; run++) begin
      #0.05 start = 1'b1;
      @(posedge clk);
      #0.05 start = 1'b0;
      cycles = 0;
      lane_cycles = 0;
      fifo_cycles = 0;
      while ((lane_busy || grid_busy || fifo_busy) && cycles < 20000) begin
        @(posedge clk);
        cycles++;
        if (lane_busy)
          lane_cycles++;
        if (fifo_busy)
          fifo_cycles++;
      end
      $display("tb_bist_engine: run %0d took %0d cycles, %0d for the two-port engine", run, lane_cycles, fifo_cycles);
      check("lane done", 64'(lane_done), 64'd1);
      check("grid done", 64'(grid_done), 64'd1);
      check("fifo done", 64'(fifo_done), 64'd1);
      check("lane run length", 64'(lane_cycles), 64'(20 * 256 + 4));
      check("fifo run length", 64'(fifo_cycles), 64'(20 * 128 + 4));
      check("lane fail", 64'(lane_fail), 64'(expect_lane_fail));
      check("lane first failing addresses", lane_first, expect_lane_first);
      check("grid fail", 64'(grid_fail), 64'(expect_grid_fail));
      check("grid first failing addresses", 64'(grid_first), 64'(expect_grid_first));
      check("fifo fail", 64'(fifo_fail), 64'(expect_fifo_fail));
      check("fifo first failing addresses", 64'(fifo_first), 64'(expect_fifo_first));
      repeat (3) @(posedge clk);
    end

    $display("tb_bist_engine: lane fail %b first %h, grid %b %h, fifo %b %h", lane_fail, lane_first, grid_fail,
             grid_first, fifo_fail, fifo_first);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
