// TAP BIST_STATUS sampled as its done falls at a new start
`timescale 1ns/1ps
module tb_tap_view_busy_gap;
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

  task automatic ahb_read(input logic [31:0] a, output logic [31:0] d);
    int n;
    n = done_cycle.size();
    pending.push_back('{0, a, 0});
    wait (done_cycle.size() == n + 1);
    d = done_data[n];
  endtask
  task automatic ahb_write(input logic [31:0] a, input logic [31:0] d);
    int n;
    n = done_cycle.size();
    pending.push_back('{1, a, d});
    wait (done_cycle.size() == n + 1);
  endtask

  initial begin
    logic [47:0] dout;
    logic [31:0] d;
    bit o;
    int guard;
    real delay;
    delay = 0.3;
    void'($value$plusargs("delay=%f", delay));
    repeat (3) tap_step(1, 0, o);
    repeat (12) @(posedge clk);
    #0.05 rst_n = 1; trst_n = 1;
    tap_step(0, 0, o);
    tap_ir(4'b1001);
    repeat (20) @(posedge clk);

    // first run from AHB, polled over AHB
    ahb_write(32'h040, 1);
    guard = 0;
    do begin repeat (50) @(posedge clk); ahb_read(32'h044, d); guard++; end
    while (d[1] !== 1'b1 && guard < 400);
    if (d[1] !== 1'b1) $fatal(1, "first run did not finish");
    $display("first run done over AHB, BIST_STATUS 0x%08h", d);

    // let the TAP see done, then stop tck low in Run-Test/Idle
    repeat (6) tap_step(0, 0, o);
    tap_dr(48, 0, dout);
    $display("TAP BIST_STATUS after the first run: done=%b busy=%b", dout[0], dout[1]);
    if (dout[0] !== 1'b1) $fatal(1, "TAP does not show done");
    tms = 1;
    #200;

    // second run from AHB; tck resumes one rising edge right after the
    // clk side lowers the TAP's done
    fork
      ahb_write(32'h040, 1);
      begin
        @(negedge dut.u_bist.view_done);
        #(delay) tck = 1; #10; tck = 0;
        $display("tck rose %.2f ns after the TAP's done fell", delay);
      end
    join
    // Select-DR, Capture-DR, shift the 48 bits
    tap_step(0, 0, o);
    tap_step(0, 0, o);
    for (int i = 0; i < 48; i++) begin tap_step(i == 47, 0, o); dout[i] = o; end
    tap_step(1, 0, o); tap_step(0, 0, o);
    ahb_read(32'h044, d);
    $display("TAP BIST_STATUS: done=%b busy=%b fail=%b; AHB BIST_STATUS 0x%08h", dout[0], dout[1], dout[2], d);
    if (d[0] !== 1'b1) $fatal(1, "second run not under way");
    if (dout[0] === 1'b0 && dout[1] !== 1'b1)
      $error("TAP BIST_STATUS captured done=0 busy=0 while the second run is under way");
    $finish;
  end
endmodule
