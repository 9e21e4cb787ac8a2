// TAP start against back-to-back BIST_STATUS reads
`timescale 1ns/1ps
module tb_tap_start_status_read;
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

  // JTAG helpers
  task automatic tap_step(input bit m, input bit d, output bit o);
    tms = m; tdi = d; #10; o = tdo; tck = 1; #10; tck = 0;
  endtask

  task automatic tap_ir(input logic [3:0] code);
    bit o;
    tap_step(1, 0, o); tap_step(1, 0, o); tap_step(0, 0, o); tap_step(0, 0, o);
    for (int i = 0; i < 4; i++) tap_step(i == 3, code[i], o);
    tap_step(1, 0, o); tap_step(0, 0, o);
  endtask

  task automatic tap_dr(input int n, input logic [47:0] din, output logic [47:0] dout);
    bit o;
    dout = '0;
    tap_step(1, 0, o); tap_step(0, 0, o); tap_step(0, 0, o);
    for (int i = 0; i < n; i++) begin tap_step(i == n - 1, din[i], o); dout[i] = o; end
    tap_step(1, 0, o); tap_step(0, 0, o);
  endtask

  // First busy cycle as the ports show it: rec_ready falls
  int first_busy = -1;
  bit watch = 0;
  always @(negedge clk)
    if (watch && first_busy < 0 && rec_ready === 1'b0) first_busy = cycle;

  initial begin
    logic [47:0] dout;
    bit o;
    // reset both domains
    repeat (3) begin tap_step(1, 0, o); end
    repeat (12) @(posedge clk);
    #0.05 rst_n = 1; trst_n = 1;
    tap_step(0, 0, o);
    repeat (20) @(posedge clk);
    $display("after reset: rec_ready=%b", rec_ready);
    watch = 1;

    // keep BIST_STATUS reads going back to back
    repeat (1500) pending.push_back('{0, 32'h044, 0});

    // BIST_CTRL with START from the TAP
    tap_ir(4'b1000);
    tap_dr(8, 48'h01, dout);
    $display("TAP update with START at %0t", $time);
    wait (pending.size() == 0);
    repeat (10) @(posedge clk);

    if (first_busy < 0) $fatal(1, "no run started");
    $display("first busy cycle (rec_ready low) = %0d", first_busy);
    foreach (done_cycle[i]) begin
      if (done_cycle[i] >= first_busy - 2 && done_cycle[i] <= first_busy + 4)
        $display("read BIST_STATUS completed in cycle %0d: 0x%08h", done_cycle[i], done_data[i]);
    end
    foreach (done_cycle[i]) begin
      if (done_cycle[i] >= first_busy && done_data[i][0] !== 1'b1)
        $error("BIST_STATUS read completed in cycle %0d (first busy cycle %0d) returned 0x%08h, busy clear",
               done_cycle[i], first_busy, done_data[i]);
    end
    $finish;
  end
endmodule
