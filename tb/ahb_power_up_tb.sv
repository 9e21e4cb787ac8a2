// AHB transfers from power-up, four-state

`timescale 1ns/1ps

module ahb_power_up_tb;

  localparam real CLK_PERIOD = 1.111;
  localparam int RESET_CYCLES = 12;
  localparam logic [31:0] REG_ID = 32'h000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rec_valid = 1'b0;
  wire rec_ready;
  logic rec_first = 1'b0;
  logic [255:0] rec_data = '0;
  wire [3:0] rec_space;
  wire out_valid;
  logic out_ready = 1'b0;
  wire out_first;
  wire out_last;
  wire [127:0] out_data;
  logic ahb_hsel = 1'b1;
  logic [31:0] ahb_haddr = REG_ID;
  logic [1:0] ahb_htrans = 2'b10;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = 3'd0;
  logic [3:0] ahb_hprot = 4'd0;
  logic ahb_hmastlock = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire tdo;
  wire tdo_en;
  logic trst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [95:0] scan_in = '0;
  wire [95:0] scan_out;

  // The slave is alone on the bus
  assign ahb_hready = ahb_hreadyout;

  eri_top dut (.*);

  always #(CLK_PERIOD / 2) clk = ~clk;

  int failures = 0;
  int edges = 0;
  int errors = 0;
  int completions = 0;
  int idle_edges = 0;
  int revision;
  logic [31:0] expect_id = 32'h5E21_0004;

  task automatic fail(input string text);
    failures++;
    if (failures <= 20) $display("ahb power-up: FAIL %s at %0t", text, $time);
  endtask

  always @(posedge clk) edges++;

  // From revision 4 the response carries no X from the third edge on, in reset and after it
  always @(negedge clk)
    if (revision >= 4 && edges >= 3 && edges > idle_edges && $isunknown({ahb_hreadyout, ahb_hresp}))
      fail($sformatf("after edge %0d: hreadyout %b hresp %b, expected no X from the third edge", edges,
                     ahb_hreadyout, ahb_hresp));

  initial begin
    void'($value$plusargs("id=%h", expect_id));
    void'($value$plusargs("idle_edges=%d", idle_edges));
    revision = int'(expect_id[7:0]);
    void'($value$plusargs("rev=%d", revision));
    $timeformat(-9, 3, " ns", 0);

    // NONSEQ reads of ID from time 0, or after some idle edges, with rst_n low. Revision 4 answers
    // each with a zero-wait OKAY from the third edge; older revisions give ERROR from the fourth.
    $display("ahb power-up: revision %0d, NONSEQ reads of ID from edge %0d, rst_n low for %0d cycles", revision,
             idle_edges, RESET_CYCLES);
    if (idle_edges > 0) begin
      ahb_htrans = 2'b00;
      while (edges < idle_edges) @(negedge clk);
      ahb_htrans = 2'b10;
    end
    while (edges < RESET_CYCLES) begin
      @(negedge clk);
      if (revision >= 4 && edges >= 3 && edges > idle_edges) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail($sformatf("in reset after edge %0d: hreadyout %b hresp %b, expected OKAY with hreadyout high", edges,
                         ahb_hreadyout, ahb_hresp));
        else
          completions++;
      end else if (revision < 4 && edges >= 4 && edges > idle_edges) begin
        if ($isunknown({ahb_hreadyout, ahb_hresp}))
          fail($sformatf("in reset after edge %0d: hreadyout %b hresp %b, expected the ERROR response",
                         edges, ahb_hreadyout, ahb_hresp));
        else if (ahb_hresp !== 1'b1)
          fail($sformatf("in reset after edge %0d: hresp 0 with hreadyout %b, expected ERROR", edges,
                         ahb_hreadyout));
        else if (ahb_hreadyout === 1'b1)
          errors++;
      end
    end
    if (revision >= 4) begin
      $display("ahb power-up: %0d zero-wait OKAY responses while in reset", completions);
      if (completions == 0) fail("no OKAY response completed while in reset");
    end else begin
      $display("ahb power-up: %0d ERROR responses while in reset", errors);
      if (errors == 0) fail("no ERROR response completed while in reset");
    end

    // Release and read ID once the slave is out of reset: a wait state shows a read served, and its
    // OKAY carries the ID
    rst_n = 1'b1;
    begin
      int waits;
      waits = 0;
      while (ahb_hreadyout !== 1'b0 && waits < 20) begin
        @(negedge clk);
        waits++;
      end
      while ((ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) && waits < 20) begin
        @(negedge clk);
        waits++;
      end
      ahb_htrans = 2'b00;
      ahb_hsel = 1'b0;
      if (waits >= 20)
        fail($sformatf("no read served after the release: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      else if (ahb_hrdata !== expect_id)
        fail($sformatf("ID %h after the release, expected %h", ahb_hrdata, expect_id));
      else
        $display("ahb power-up: ID %h read %0d cycles after the release", ahb_hrdata, waits);
      repeat (4) @(negedge clk);
    end

    if (failures == 0)
      $display("AHB POWER-UP PASS");
    else
      $error("AHB POWER-UP FAIL: %0d failures", failures);
    $finish;
  end

endmodule
