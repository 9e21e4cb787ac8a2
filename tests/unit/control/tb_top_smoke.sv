// Top-level smoke test on stand-in units

`timescale 1ns/1ps

module tb_top_smoke;

  localparam real CLK_HALF = 0.5555;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(CLK_HALF) clk = ~clk;

  logic         hsel = 1'b0;
  logic [31:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [31:0]  hwdata = '0;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         tck = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         tdo_en;
  logic         trst_n = 1'b1;
  logic [95:0]  scan_out;
  logic         rec_ready;
  logic [3:0]   rec_space;
  logic         out_valid;
  logic         out_first;
  logic         out_last;
  logic [127:0] out_data;

  eri_top dut (
    .clk(clk), .rst_n(rst_n),
    .rec_valid(1'b0), .rec_ready(rec_ready), .rec_first(1'b0), .rec_data(256'd0), .rec_space(rec_space),
    .out_valid(out_valid), .out_ready(1'b1), .out_first(out_first), .out_last(out_last), .out_data(out_data),
    .ahb_hsel(hsel), .ahb_haddr(haddr), .ahb_htrans(htrans), .ahb_hwrite(hwrite), .ahb_hsize(3'd2),
    .ahb_hburst(3'd0), .ahb_hprot(4'd3), .ahb_hmastlock(1'b0), .ahb_hwdata(hwdata), .ahb_hready(hreadyout),
    .ahb_hreadyout(hreadyout), .ahb_hresp(hresp), .ahb_hrdata(hrdata),
    .tck(tck), .tms(tms), .tdi(tdi), .tdo(tdo), .tdo_en(tdo_en), .trst_n(trst_n),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(96'd0), .scan_out(scan_out)
  );

  int failures = 0;

  task automatic check(string name, logic [63:0] value, logic [63:0] expected);
    if (value !== expected) begin
      failures++;
      $display("FAIL %s: %h, expected %h", name, value, expected);
    end
  endtask

  // One transfer at a time
  task automatic ahb(input logic write, input logic [31:0] addr, input logic [31:0] data,
                     output logic [31:0] rdata, output logic error);
    @(posedge clk);
    #0.05;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = addr;
    @(posedge clk);
    #0.05;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    while (!hreadyout) @(posedge clk);
    error = hresp;
    rdata = hrdata;
    #0.05;
  endtask

  task automatic tck_cycle(logic tms_value, logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #5;
    tdo_value = tdo;
    #5 tck = 1'b1;
    #10 tck = 1'b0;
  endtask

  logic [31:0] value;
  logic        error;
  logic [31:0] idcode;
  logic        bit_out;
  int          polls;
  logic        faulty;
  int          expect_macro;
  int          expect_address;

  initial begin
    #1 trst_n = 1'b0;
    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (4) @(posedge clk);

    $display("tb_top_smoke: AHB and TAP identification");
    ahb(1'b0, 32'h000, 0, value, error);
    check("AHB ID", {error, value}, {1'b0, eri_pkg::AHB_ID});
    tck_cycle(1'b0, 1'b0, bit_out);
    tck_cycle(1'b1, 1'b0, bit_out);
    tck_cycle(1'b0, 1'b0, bit_out);
    tck_cycle(1'b0, 1'b0, bit_out);
    for (int index = 0; index < 32; index++) begin
      tck_cycle(index == 31, 1'b0, bit_out);
      idcode[index] = bit_out;
    end
    check("TAP IDCODE", idcode, eri_pkg::IDCODE);

    $display("tb_top_smoke: BIST over AHB");
    ahb(1'b1, 32'h040, 32'h1, value, error);
    polls = 0;
    do begin
      ahb(1'b0, 32'h044, 0, value, error);
      polls++;
    end while (value[0] && polls < 4000);
    faulty = $value$plusargs("expect_macro=%d", expect_macro);
    if (!$value$plusargs("expect_address=%d", expect_address))
      expect_address = 0;
    check("BIST_STATUS", value[3:0], faulty ? 4'b0110 : 4'b0010);
    ahb(1'b0, 32'h048, 0, value, error);
    check("BIST_FAIL_LO", value, (faulty && expect_macro < 32) ? 32'(1) << expect_macro : 32'h0);
    ahb(1'b0, 32'h04C, 0, value, error);
    check("BIST_FAIL_HI", value, (faulty && expect_macro >= 32) ? 32'(1) << (expect_macro - 32) : 32'h0);
    if (faulty) begin
      ahb(1'b0, 32'h100 + 4 * expect_macro, 0, value, error);
      check("BIST_ADDR", value, 32'h100 + 32'(expect_address));
    end

    // Grid accesses work again once the run is over
    ahb(1'b1, 32'h2000 + 32 * 3 + 4 * 4, 32'h1234_0004, value, error);
    ahb(1'b1, 32'h2000 + 32 * 3 + 4 * 5, 32'h1234_0005, value, error);
    ahb(1'b1, 32'h2000 + 32 * 3 + 4 * 6, 32'h1234_0006, value, error);
    ahb(1'b1, 32'h2000 + 32 * 3 + 4 * 7, 32'h1234_0007, value, error);
    check("grid write after BIST", 64'(error), 64'd0);
    ahb(1'b0, 32'h2000 + 32 * 3 + 4 * 5, 0, value, error);
    check("grid read back", {error, value}, {1'b0, 32'h1234_0005});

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
