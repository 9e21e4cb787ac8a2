// AHB-Lite slave testbench

`timescale 1ns/1ps

module tb_ahb;

  localparam real HALF_PERIOD = 0.5555;

  logic clk = 1'b0;
  logic reset_pin_n = 1'b0;

  always #(HALF_PERIOD) clk = ~clk;

  // Reset path as at the top: synchronizer, then one distribution register
  logic reset_sync_n;
  logic reset_dist_n;

  eri_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_async_n(reset_pin_n),
    .test_mode  (1'b0),
    .rst_sync_n (reset_sync_n)
  );

  always_ff @(posedge clk) reset_dist_n <= reset_sync_n;

  // Bus
  logic        hsel = 1'b0;
  logic [31:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        hready;
  logic        corrupt = 1'b0;

  assign hready = hreadyout;

  // Units around the slave
  logic [7:0]   fma_issue = '0;
  logic [3:0]   lane_busy = '0;
  logic         fifo_not_empty = 1'b0;
  logic [3:0]   error_pulse = '0;
  logic         grid_valid;
  logic         grid_write;
  logic [10:0]  grid_index;
  logic [31:0]  grid_wdata;
  logic [31:0]  grid_rdata;
  logic         bist_active = 1'b0;
  logic         bist_start;
  logic         bist_busy = 1'b0;
  logic         bist_done = 1'b1;
  logic         bist_tap = 1'b1;
  logic [35:0]  bist_fail = 36'h9_0000_0021;
  logic [287:0] bist_address;

  initial begin
    for (int macro = 0; macro < 36; macro++)
      bist_address[macro*8 +: 8] = 8'(macro * 7 + 3);
  end

  eri_ahb dut (
    .clk           (clk),
    .rst_n         (reset_dist_n),
    .ahb_hsel      (hsel),
    .ahb_haddr     (haddr[13:0]),
    .ahb_transfer  (htrans[1]),
    .ahb_hwrite    (hwrite),
    .ahb_hsize     (hsize),
    .ahb_hwdata    (hwdata),
    .ahb_hready    (hready),
    .ahb_hreadyout (hreadyout),
    .ahb_hresp     (hresp),
    .ahb_hrdata    (hrdata),
    .fma_issue     (fma_issue),
    .lane_busy     (lane_busy),
    .fifo_not_empty(fifo_not_empty),
    .error_nan     (error_pulse[0]),
    .error_kind    (error_pulse[1]),
    .error_class   (error_pulse[2]),
    .error_closed  (error_pulse[3]),
    .grid_valid    (grid_valid),
    .grid_write    (grid_write),
    .grid_index    (grid_index),
    .grid_wdata    (grid_wdata),
    .grid_rdata    (grid_rdata),
    .bist_active   (bist_active),
    .bist_start    (bist_start),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_tap      (bist_tap),
    .bist_fail     (bist_fail),
    .bist_address  (bist_address)
  );

  // Grid port as the Boys unit serves it: line register, SRAM data the cycle
  // after, registered word the cycle after that
  logic [31:0] grid_memory [256][8];
  logic [31:0] grid_line [3];
  logic [31:0] grid_out;
  logic        grid_reading = 1'b0;
  logic [31:0] grid_word;

  always_ff @(posedge clk) begin
    if (grid_valid && grid_write) begin
      if (grid_index[1:0] != 2'd3) begin
        grid_line[grid_index[1:0]] <= grid_wdata;
      end else begin
        for (int column = 0; column < 3; column++)
          grid_memory[grid_index[10:3]][{grid_index[2], 2'(column)}] <= grid_line[column];
        grid_memory[grid_index[10:3]][grid_index[2:0]] <= grid_wdata;
      end
    end
    if (grid_valid && !grid_write)
      grid_out <= grid_memory[grid_index[10:3]][grid_index[2:0]];
    grid_reading <= grid_valid && !grid_write;
    if (grid_reading)
      grid_word <= grid_out;
  end

  assign grid_rdata = grid_word;

  int bist_starts = 0;

  always_ff @(posedge clk) if (bist_start) bist_starts <= bist_starts + 1;

  // Protocol checker
  int failures = 0;
  int checks = 0;
  logic        phase_active = 1'b0;
  logic        phase_write;
  logic        phase_grid;
  int          phase_waits;
  logic        phase_error;

  function automatic void complain(string text);
    failures++;
    $display("FAIL [%0t] %s", $realtime, text);
  endfunction

  logic seen_ready;
  logic seen_resp;

  assign seen_ready = hreadyout ^ corrupt;
  assign seen_resp = hresp;

  always @(posedge clk) begin
    if (!phase_active) begin
      if (!seen_ready || seen_resp)
        complain($sformatf("protocol: ready %b resp %b with no transfer in its data phase", seen_ready, seen_resp));
    end else if (!seen_ready) begin
      if (phase_waits > 0 && phase_error)
        complain("protocol: ERROR longer than two cycles");
      if (!seen_resp && phase_write)
        complain("protocol: write inserted a wait state");
      if (!seen_resp && !phase_write && !phase_grid && phase_waits >= 1)
        complain("protocol: register read with more than one wait state");
      if (!seen_resp && phase_grid && phase_waits >= 4)
        complain("protocol: grid read with more than four wait states");
    end else begin
      checks++;
      if (seen_resp && !phase_error)
        complain("protocol: ERROR without its first cycle");
      if (!seen_resp && phase_error)
        complain("protocol: ERROR ended with OKAY");
      if (!seen_resp && !phase_write && phase_waits == 0)
        complain("protocol: read completed with no wait state");
      if (!seen_resp && phase_grid && !phase_write && phase_waits < 3)
        complain("protocol: grid read shorter than three wait states");
    end

    if (phase_active && !seen_ready) begin
      phase_waits <= phase_waits + 1;
      phase_error <= seen_resp;
    end else begin
      phase_active <= 1'b0;
    end

    if (hready && hsel && htrans[1]) begin
      phase_active <= 1'b1;
      phase_write <= hwrite;
      phase_grid <= haddr[13];
      phase_waits <= 0;
      phase_error <= 1'b0;
    end
  end

  // Pipelined master: each transfer states its expected response and data
  typedef struct {
    logic        write;
    logic [31:0] addr;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic [31:0] wdata;
    logic        check_data;
    logic [31:0] expect_data;
    logic        expect_error;
    string       name;
  } transfer_t;

  transfer_t queue [$];
  transfer_t address_phase;
  transfer_t data_phase;
  logic      address_valid = 1'b0;
  logic      data_valid = 1'b0;
  int        completed = 0;

  function automatic transfer_t make(string name, logic write, logic [31:0] addr, logic [31:0] wdata,
                                     logic check_data, logic [31:0] expect_data, logic expect_error,
                                     logic [2:0] size = 3'd2, logic [1:0] trans = 2'b10);
    transfer_t item;
    item.name = name;
    item.write = write;
    item.addr = addr;
    item.wdata = wdata;
    item.check_data = check_data;
    item.expect_data = expect_data;
    item.expect_error = expect_error;
    item.size = size;
    item.trans = trans;
    return item;
  endfunction

  task automatic put_write(string name, logic [31:0] addr, logic [31:0] wdata, logic expect_error = 1'b0);
    queue.push_back(make(name, 1'b1, addr, wdata, 1'b0, '0, expect_error));
  endtask

  task automatic put_read(string name, logic [31:0] addr, logic [31:0] expect_data, logic check = 1'b1,
                          logic expect_error = 1'b0);
    queue.push_back(make(name, 1'b0, addr, '0, check, expect_data, expect_error));
  endtask

  task automatic put_odd(string name, logic write, logic [31:0] addr, logic [2:0] size, logic [1:0] trans,
                         logic expect_error);
    queue.push_back(make(name, write, addr, 32'hDEAD_BEEF, 1'b0, '0, expect_error, size, trans));
  endtask

  always @(posedge clk) begin
    // Judge the completing data phase
    if (data_valid && hreadyout) begin
      completed <= completed + 1;
      if (hresp != data_phase.expect_error)
        complain($sformatf("%s: response %s, expected %s", data_phase.name, hresp ? "ERROR" : "OKAY",
                           data_phase.expect_error ? "ERROR" : "OKAY"));
      else if (!hresp && data_phase.check_data && hrdata != data_phase.expect_data)
        complain($sformatf("%s: read %h, expected %h", data_phase.name, hrdata, data_phase.expect_data));
    end

    // Advance the pipeline when the bus is ready
    if (hready) begin
      data_valid <= address_valid && address_phase.trans[1];
      data_phase <= address_phase;
      if (queue.size() > 0) begin
        address_phase <= queue.pop_front();
        address_valid <= 1'b1;
      end else begin
        address_valid <= 1'b0;
      end
    end
  end

  // Drive the bus just after each edge
  always @(posedge clk) begin
    #0.05;
    hsel <= address_valid;
    haddr <= address_phase.addr;
    htrans <= address_valid ? address_phase.trans : 2'b00;
    hwrite <= address_phase.write;
    hsize <= address_phase.size;
    hwdata <= data_valid ? data_phase.wdata : 32'h0BAD_0BAD;
  end

  task automatic drain();
    int guard = 0;
    while ((queue.size() > 0 || address_valid || data_valid) && guard < 1000) begin
      @(posedge clk);
      guard++;
    end
    repeat (2) @(posedge clk);
    if (guard >= 1000)
      complain("master did not drain");
  endtask

  task automatic expect_equal(string name, int value, int expected);
    checks++;
    if (value != expected)
      complain($sformatf("%s: %0d, expected %0d", name, value, expected));
  endtask

  // Register offsets
  localparam logic [31:0] ID = 32'h000;
  localparam logic [31:0] CONFIG = 32'h004;
  localparam logic [31:0] CONTROL = 32'h008;
  localparam logic [31:0] STATUS = 32'h00C;
  localparam logic [31:0] ERROR = 32'h010;
  localparam logic [31:0] FMA_COUNT0 = 32'h020;
  localparam logic [31:0] CYCLES = 32'h030;
  localparam logic [31:0] BIST_CTRL = 32'h040;
  localparam logic [31:0] BIST_STATUS = 32'h044;
  localparam logic [31:0] BIST_FAIL_LO = 32'h048;
  localparam logic [31:0] BIST_FAIL_HI = 32'h04C;
  localparam logic [31:0] BIST_ADDR = 32'h100;
  localparam logic [31:0] GRID = 32'h2000;

  function automatic logic [31:0] grid_addr(int point, int column);
    return GRID + 32'(32 * point + 4 * column);
  endfunction

  // Tests
  logic [31:0] value;
  int          edge_count;

  initial begin
    if ($test$plusargs("corrupt_response")) begin
      $display("tb_ahb: the checker sees one read completed early and must fail");
    end

    // Transfers during reset get ERROR
    $display("tb_ahb: reset");
    repeat (12) @(posedge clk);
    put_write("write in reset", CONTROL, 32'h1, 1'b1);
    put_read("read in reset", ID, '0, 1'b0, 1'b1);
    put_odd("idle in reset", 1'b0, ID, 3'd2, 2'b00, 1'b0);
    put_read("grid read in reset", grid_addr(1, 1), '0, 1'b0, 1'b1);
    drain();

    // Release reset just before an edge and issue an access after the third edge
    @(posedge clk);
    #0.3 reset_pin_n = 1'b1;
    edge_count = 0;
    while (edge_count < 2) begin
      @(posedge clk);
      edge_count++;
    end
    #0.05;
    address_phase = make("address phase before the third edge", 1'b0, ID, '0, 1'b0, '0, 1'b1);
    address_valid = 1'b1;
    @(posedge clk);
    #0.05;
    address_phase = make("first cycle after reset", 1'b0, ID, '0, 1'b1, eri_pkg::AHB_ID, 1'b0);
    address_valid = 1'b1;
    drain();

    // Plain register reads take one wait state
    $display("tb_ahb: registers");
    put_read("ID", ID, eri_pkg::AHB_ID);
    put_read("CONFIG", CONFIG, {24'd0, 4'd4, 4'(eri_pkg::FMA_PIPES)});
    put_odd("IDLE", 1'b0, ID, 3'd2, 2'b00, 1'b0);
    put_odd("BUSY", 1'b1, CONTROL, 3'd2, 2'b01, 1'b0);
    put_read("CONTROL after reset", CONTROL, 32'h0);
    put_read("ERROR after reset", ERROR, 32'h0);
    put_read("STATUS", STATUS, 32'h200);
    put_write("CONTROL count", CONTROL, 32'h1);
    put_read("CONTROL back to back", CONTROL, 32'h1);
    put_write("CONTROL stop", CONTROL, 32'h0);
    put_read("CONTROL stopped", CONTROL, 32'h0);
    put_read("BIST_STATUS", BIST_STATUS, 32'hE);
    put_read("BIST_FAIL_LO", BIST_FAIL_LO, 32'h0000_0021);
    put_read("BIST_FAIL_HI", BIST_FAIL_HI, 32'h9);
    put_read("BIST_ADDR 0", BIST_ADDR, 32'h103);
    put_read("BIST_ADDR 1", BIST_ADDR + 4, 32'h00A);
    put_read("BIST_ADDR 35", BIST_ADDR + 4 * 35, {23'd0, 1'b1, 8'(35 * 7 + 3)});
    put_read("BIST_CTRL", BIST_CTRL, 32'h0);
    drain();

    // Every malformed transfer gets the two-cycle ERROR and changes nothing
    $display("tb_ahb: errors");
    put_odd("byte write", 1'b1, CONTROL, 3'd0, 2'b10, 1'b1);
    put_odd("halfword read", 1'b0, ID, 3'd1, 2'b10, 1'b1);
    put_odd("unaligned write", 1'b1, CONTROL + 1, 3'd2, 2'b10, 1'b1);
    put_odd("unaligned read", 1'b0, ID + 2, 3'd2, 2'b10, 1'b1);
    put_odd("unmapped 0x014", 1'b0, 32'h014, 3'd2, 2'b10, 1'b1);
    put_odd("unmapped 0x034", 1'b0, 32'h034, 3'd2, 2'b10, 1'b1);
    put_odd("unmapped 0x050", 1'b0, 32'h050, 3'd2, 2'b10, 1'b1);
    put_odd("unmapped 0x190", 1'b0, 32'h190, 3'd2, 2'b10, 1'b1);
    put_odd("unmapped 0x1FFC", 1'b0, 32'h1FFC, 3'd2, 2'b10, 1'b1);
    put_odd("write ID", 1'b1, ID, 3'd2, 2'b10, 1'b1);
    put_odd("write STATUS", 1'b1, STATUS, 3'd2, 2'b10, 1'b1);
    put_odd("write FMA_COUNT", 1'b1, FMA_COUNT0, 3'd2, 2'b10, 1'b1);
    put_odd("write BIST_ADDR", 1'b1, BIST_ADDR, 3'd2, 2'b10, 1'b1);
    put_odd("SEQ read", 1'b0, ID, 3'd2, 2'b11, 1'b0);
    put_odd("size error on CONTROL", 1'b1, CONTROL, 3'd3, 2'b10, 1'b1);
    put_read("CONTROL unchanged", CONTROL, 32'h0);
    put_read("ID with upper address bits", 32'hABCD_C000, eri_pkg::AHB_ID);
    drain();

    // Counters
    $display("tb_ahb: counters");
    fma_issue = {2'd2, 2'd1, 2'd0, 2'd2};
    put_write("CONTROL clear", CONTROL, 32'h2);
    put_write("CONTROL count", CONTROL, 32'h1);
    drain();
    repeat (20) @(posedge clk);
    put_write("CONTROL stop", CONTROL, 32'h0);
    drain();
    fma_issue = '0;
    begin
      int cycles;
      put_read("CYCLES", CYCLES, '0, 1'b0);
      drain();
      cycles = int'(hrdata);
      if (cycles < 20 || cycles > 40)
        complain($sformatf("CYCLES %0d out of range", cycles));
      put_read("FMA_COUNT0", FMA_COUNT0, 32'(2 * cycles));
      put_read("FMA_COUNT1", FMA_COUNT0 + 4, 32'h0);
      put_read("FMA_COUNT2", FMA_COUNT0 + 8, 32'(cycles));
      put_read("FMA_COUNT3", FMA_COUNT0 + 12, 32'(2 * cycles));
      put_write("CONTROL clear", CONTROL, 32'h2);
      put_read("FMA_COUNT0 cleared", FMA_COUNT0, 32'h0);
      put_read("CYCLES cleared", CYCLES, 32'h0);
      drain();
    end

    // Error bits are sticky and write one to clear
    $display("tb_ahb: error register");
    @(posedge clk);
    #0.05 error_pulse = 4'b0101;
    @(posedge clk);
    #0.05 error_pulse = 4'b0000;
    repeat (3) @(posedge clk);
    put_read("ERROR set", ERROR, 32'h5);
    put_write("ERROR clear bit 0", ERROR, 32'h1);
    put_read("ERROR after clear", ERROR, 32'h4);
    put_write("ERROR clear all", ERROR, 32'hF);
    put_read("ERROR cleared", ERROR, 32'h0);
    drain();

    // Grid lines, written in order and read back from the SRAM
    $display("tb_ahb: grid");
    for (int column = 0; column < 8; column++)
      put_write($sformatf("grid 5,%0d", column), grid_addr(5, column), 32'h1000_0500 + 32'(column));
    for (int column = 0; column < 8; column++)
      put_read($sformatf("grid 5,%0d back", column), grid_addr(5, column), 32'h1000_0500 + 32'(column));
    put_write("grid 255,0", grid_addr(255, 0), 32'hAAAA_0000);
    put_write("grid 255,1", grid_addr(255, 1), 32'hAAAA_0001);
    put_write("grid 255,2", grid_addr(255, 2), 32'hAAAA_0002);
    put_write("grid 255,3", grid_addr(255, 3), 32'hAAAA_0003);
    put_read("grid 255,0 right after the line write", grid_addr(255, 0), 32'hAAAA_0000);
    put_read("grid 255,3", grid_addr(255, 3), 32'hAAAA_0003);
    put_read("ID after grid", ID, eri_pkg::AHB_ID);
    drain();

    // Grid accesses while BIST runs get ERROR
    bist_active = 1'b1;
    put_read("grid read during BIST", grid_addr(5, 0), '0, 1'b0, 1'b1);
    put_write("grid write during BIST", grid_addr(5, 3), 32'h0, 1'b1);
    put_read("ID during BIST", ID, eri_pkg::AHB_ID);
    drain();
    bist_active = 1'b0;
    put_read("grid unchanged after BIST errors", grid_addr(5, 3), 32'h1000_0503);
    drain();

    // START gives one pulse and the next read already shows the run
    $display("tb_ahb: BIST start");
    put_write("BIST_CTRL start", BIST_CTRL, 32'h1);
    put_read("BIST_STATUS right after start", BIST_STATUS, 32'h1);
    put_write("BIST_CTRL zero", BIST_CTRL, 32'h0);
    drain();
    expect_equal("BIST start pulses", bist_starts, 1);

    // A reset that cuts a read ends it with ERROR
    $display("tb_ahb: reset during a grid read");
    @(posedge clk);
    #0.3 reset_pin_n = 1'b0;
    repeat (2) @(posedge clk);
    #0.05;
    address_phase = make("grid read cut by reset", 1'b0, grid_addr(5, 1), '0, 1'b0, '0, 1'b1);
    address_valid = 1'b1;
    drain();
    repeat (10) @(posedge clk);
    put_read("read in reset", CONTROL, '0, 1'b0, 1'b1);
    drain();
    reset_pin_n = 1'b1;
    repeat (5) @(posedge clk);
    put_read("CONTROL after second reset", CONTROL, 32'h0);
    put_read("grid keeps its contents over reset", grid_addr(5, 7), 32'h1000_0507);
    drain();

    // Corrupted view must be caught by the checker
    if ($test$plusargs("corrupt_response")) begin
      put_read("ID", ID, eri_pkg::AHB_ID);
      @(posedge clk);
      while (!(hsel && htrans[1])) @(posedge clk);
      @(posedge clk);
      #0.05 corrupt = 1'b1;
      @(posedge clk);
      #0.05 corrupt = 1'b0;
      drain();
    end

    $display("tb_ahb: %0d transfers, %0d checks, %0d failures", completed, checks, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
