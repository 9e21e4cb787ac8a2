// Grid write completed just before a clk reset
`timescale 1ns/1ps
module tb_grid_write_before_reset;
  import eri_pkg::*;

  logic clk = 0, rst_n = 0;
  logic rec_valid = 0, rec_first = 0, out_ready = 1;
  logic [255:0] rec_data = '0;
  logic rec_ready, out_valid, out_first, out_last;
  logic [3:0] rec_space;
  logic [127:0] out_data;
  logic ahb_hsel = 0, ahb_hwrite = 0, ahb_hmastlock = 0;
  logic [31:0] ahb_haddr = 0, ahb_hwdata = 0;
  logic [1:0] ahb_htrans = 0;
  logic [2:0] ahb_hsize = 3'd2, ahb_hburst = 0;
  logic [3:0] ahb_hprot = 0;
  logic ahb_hreadyout, ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic tck = 0, tms = 1, tdi = 0, trst_n = 0, tdo, tdo_en;
  logic test_mode = 0, scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0, scan_out;

  eri_top dut (.*, .ahb_hready(ahb_hreadyout));

  always #0.5555 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Pipelined AHB master: a queue of transfers, next address in the last data cycle
  typedef struct { bit write; logic [31:0] addr; logic [31:0] data; } xfer_t;
  xfer_t pending[$];
  bit    dp_active = 0;
  xfer_t dp;
  int    done_cycle[$];
  logic [31:0] done_data[$];
  bit    done_resp[$];

  initial begin : master
    bit rdy; bit resp; logic [31:0] rd;
    forever begin
      @(negedge clk);
      rdy = ahb_hreadyout; resp = ahb_hresp; rd = ahb_hrdata;
      if (dp_active && rdy) begin
        done_cycle.push_back(cycle); done_data.push_back(rd); done_resp.push_back(resp);
      end
      @(posedge clk); #0.05;
      if (rdy) begin
        dp_active = ahb_htrans == 2'b10;
        dp = '{ahb_hwrite, ahb_haddr, 0};
        if (dp_active && ahb_hwrite) ahb_hwdata = pending.pop_front().data;
        if (pending.size() != 0) begin
          ahb_hsel = 1; ahb_htrans = 2'b10;
          ahb_hwrite = pending[0].write; ahb_haddr = pending[0].addr;
          if (!pending[0].write) void'(pending.pop_front());
        end else begin
          ahb_hsel = 0; ahb_htrans = 2'b00;
        end
      end
    end
  end

  task automatic wr(input logic [31:0] a, input logic [31:0] d);
    pending.push_back('{1, a, d});
  endtask
  task automatic rd(input logic [31:0] a);
    pending.push_back('{0, a, 0});
  endtask
  task automatic drain;
    wait (pending.size() == 0);
    repeat (12) @(posedge clk);
  endtask

  // Write a line of point k, ending with column 3, and pull the clk reset
  // pin low: where=0 in the data phase of the column 3 write, where=1 in its
  // address phase, where=2 in the cycle before its address phase. The reset
  // is held for 10 cycles.
  int fall_cycle;

  task automatic write_into_reset(input int k, input int where, input logic [31:0] base);
    int idx;
    for (int c = 0; c < 3; c++) wr(32'h2000 + 32*k + 4*c, base + c);
    drain();
    idx = done_cycle.size();
    if (where == 2) begin
      @(posedge clk); #0.3 rst_n = 0; fall_cycle = cycle;
      @(posedge clk); #0.01 wr(32'h2000 + 32*k + 12, base + 3);
    end else begin
      wr(32'h2000 + 32*k + 12, base + 3);
      wait (ahb_htrans == 2'b10 && ahb_haddr == 32'h2000 + 32*k + 12);
      if (where == 0) @(posedge clk);
      #0.3 rst_n = 0; fall_cycle = cycle;
    end
    $display("where=%0d: pin low in cycle %0d", where, fall_cycle);
    repeat (10) @(posedge clk);
    #0.3 rst_n = 1;
    repeat (12) @(posedge clk);
    if (done_cycle.size() != idx + 1 || done_resp[idx] !== 1'b0)
      $fatal(1, "column 3 write did not complete with OKAY");
    $display("where=%0d: column 3 write of point %0d completed OKAY in cycle %0d", where, k, done_cycle[idx]);
  endtask

  function automatic logic [31:0] last_read();
    return done_data[done_data.size() - 1];
  endfunction

  initial begin
    repeat (12) @(posedge clk);
    #0.05 rst_n = 1; trst_n = 1;
    repeat (20) @(posedge clk);

    // old contents of points 5 to 7
    for (int k = 5; k < 8; k++)
      for (int c = 0; c < 4; c++) wr(32'h2000 + 32*k + 4*c, 32'h0DD0_0000 + 16*k + c);
    drain();

    // sanity: a whole line reads back
    for (int c = 0; c < 4; c++) wr(32'h2000 + 32*9 + 4*c, 32'h1111_0000 + c);
    rd(32'h2000 + 32*9 + 12); drain();
    $display("sanity: point 9 column 3 reads 0x%08h", last_read());
    if (last_read() !== 32'h1111_0003) $fatal(1, "grid write and read do not work");

    // the pin falls during the write's data phase, then during its address phase
    write_into_reset(5, 0, 32'hA000_0000);
    write_into_reset(6, 1, 32'hB000_0000);
    write_into_reset(7, 2, 32'hC000_0000);

    rd(32'h2000 + 32*5 + 12); drain();
    $display("point 5 column 3 (pin fell in data phase) reads 0x%08h", last_read());
    if (last_read() !== 32'hA000_0003) $error("point 5: completed write lost");
    rd(32'h2000 + 32*7 + 12); drain();
    $display("point 7 column 3 (pin fell a cycle before the address phase) reads 0x%08h", last_read());
    rd(32'h2000 + 32*6 + 12); drain();
    $display("point 6 column 3 (pin fell in address phase) reads 0x%08h", last_read());
    if (last_read() !== 32'hB000_0003)
      $error("grid write that completed with OKAY before the reset took hold is lost: point 6 column 3 reads 0x%08h, expected 0xb0000003", last_read());
    $finish;
  end
endmodule
