// Four-state power-up and reset check of maa, for Icarus
`timescale 1ns / 1ps

module maa_reset_tb;

  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_CTRL    = 12'h004;
  localparam logic [11:0] ADDR_STATUS  = 12'h008;
  localparam logic [11:0] ADDR_WINDOW  = 12'h014;
  localparam logic [11:0] ADDR_CARRIER = 12'h020;
  localparam logic [31:0] ID_VALUE     = 32'h4D41_4101;

  localparam int STATUS_NO_WINDOW = 1;
  localparam int STATUS_DISABLED  = 4;
  localparam int WAIT_LIMIT       = 400;

  // clocks, with no common edge
  logic core_clk = 1'b0;
  logic hclk = 1'b0;

  always #4.8075ns core_clk = ~core_clk;

  initial begin
    #3.7ns;
    forever #10ns hclk = ~hclk;
  end

  // every input driven from time 0, both resets asserted
  logic        core_rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        dc_valid = 1'b0;
  logic [1:0]  dc_carrier = 2'd0;
  logic [31:0] dc_data = 32'd0;
  logic        dc_slot = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = 12'd0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = 32'd0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic        bist_start = 1'b0;

  wire         res_valid;
  wire  [31:0] res_data;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  wire  [7:0]  scan_out;
  wire         bist_done;
  wire         bist_fail;

  // The only subordinate drives hready. An unknown hreadyout is reported by the checks and must
  // not also turn an input unknown.
  wire hready = hreadyout !== 1'b0;

  maa dut (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .dc_valid  (dc_valid),
    .dc_carrier(dc_carrier),
    .dc_data   (dc_data),
    .dc_slot   (dc_slot),
    .res_valid (res_valid),
    .res_data  (res_data),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .bist_start(bist_start),
    .bist_done (bist_done),
    .bist_fail (bist_fail)
  );

  // failures
  int failures = 0;
  int unknown_cycles = 0;

  task automatic finish_run();
    if (failures == 0) $display("RESET PASS");
    else $display("RESET FAIL: %0d checks failed, %0d cycles with an unknown output", failures, unknown_cycles);
    $finish;
  endtask

  task automatic fail(input string message);
    failures++;
    $display("RESET FAIL at %0t: %s", $time, message);
    if (failures >= 10) finish_run();
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    #2ms;
    fail("watchdog");
    finish_run();
  end

  // output checks, once both resets have acted
  bit core_checks = 1'b0;
  bit bus_checks = 1'b0;

  // Icarus 13 reports every concatenation as unknown in $isunknown, so the checks reduce a named
  // vector with XOR instead, which gives x for any x or z bit.
  wire [42:0] core_outputs = {res_valid, res_data, bist_done, bist_fail, scan_out};
  wire [1:0]  bus_outputs = {hreadyout, hresp};

  always @(negedge core_clk) begin
    if (core_checks && (^core_outputs) === 1'bx) begin
      unknown_cycles++;
      fail($sformatf("core output unknown: res_valid %b res_data %h bist_done %b bist_fail %b scan_out %b",
                     res_valid, res_data, bist_done, bist_fail, scan_out));
    end
  end

  always @(negedge hclk) begin
    if (bus_checks && (^bus_outputs) === 1'bx) begin
      unknown_cycles++;
      fail($sformatf("bus output unknown: hreadyout %b hresp %b", hreadyout, hresp));
    end
  end

  // record receiver
  int headers = 0;
  int words = 0;
  int status_seen [4];

  always @(posedge core_clk) begin
    if (core_checks && res_valid === 1'b1) begin
      words++;
      if (res_data[31:30] === 2'b11) begin
        if (res_data[23:22] != headers % 4)
          fail($sformatf("header %h out of carrier order", res_data));
        status_seen[res_data[23:22]] = res_data[19:16];
        headers++;
      end
    end
  end

  // single AHB-Lite transfer; result 0 OKAY, 1 ERROR, 2 hung
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output int result);
    int waits = 0;

    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'd2;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write_data;
    while (hreadyout !== 1'b1 && waits < WAIT_LIMIT) begin
      @(negedge hclk);
      waits++;
    end
    read_data = hrdata;
    result = waits >= WAIT_LIMIT ? 2 : (hresp === 1'b1 ? 1 : 0);
    if (hresp === 1'b1) @(negedge hclk);
  endtask

  task automatic write_okay(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int result;

    ahb_transfer(1'b1, address, data, unused, result);
    if (result != 0) fail($sformatf("write %h = %h got result %0d", address, data, result));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    int result;

    ahb_transfer(1'b0, address, 32'd0, data, result);
    if (result != 0) fail($sformatf("read of %h got result %0d", address, result));
    else if (data !== value) fail($sformatf("read of %h gives %h, expected %h", address, data, value));
  endtask

  // The core answers again after both synchronizers and its 16 quiet cycles.
  task automatic wait_registers();
    logic [31:0] data;
    int result = 1;

    for (int attempt = 0; attempt < 40 && result != 0; attempt++) ahb_transfer(1'b0, ADDR_ID, 32'd0, data, result);
    if (result != 0) fail("registers do not answer after reset");
    else if (data !== ID_VALUE) fail($sformatf("ID reads %h", data));
  endtask

  // samples of one carrier, one per cycle
  task automatic feed(input int carrier, input int count);
    repeat (count) begin
      @(negedge core_clk);
      dc_valid = 1'b1;
      dc_carrier = carrier[1:0];
      dc_data = $urandom;
    end
    @(negedge core_clk);
    dc_valid = 1'b0;
  endtask

  task automatic strobe();
    @(negedge core_clk);
    dc_slot = 1'b1;
    @(negedge core_clk);
    dc_slot = 1'b0;
  endtask

  task automatic wait_headers(input int count, input int cycles);
    for (int cycle = 0; cycle < cycles && headers < count; cycle++) @(posedge core_clk);
    if (headers < count) fail($sformatf("%0d record headers after %0d cycles, expected %0d", headers, cycles, count));
  endtask

  initial begin
    // power-up with both resets low
    repeat (4) @(posedge hclk);
    repeat (4) @(posedge core_clk);
    core_checks = 1'b1;
    bus_checks = 1'b1;

    // bus reset released on its own, then the core reset
    #1.3ns;
    hresetn = 1'b1;
    repeat (8) @(posedge hclk);
    #2.1ns;
    core_rst_n = 1'b1;
    wait_registers();

    expect_read(ADDR_CTRL, 32'h0);
    expect_read(ADDR_STATUS, 32'h0);

    // The first strobe after reset finds every enabled ring short of its window, and carrier 3 off.
    for (int carrier = 0; carrier < 3; carrier++) write_okay(ADDR_CARRIER + 12'(4 * carrier), 32'h1);
    write_okay(ADDR_CTRL, 32'h1);
    for (int carrier = 0; carrier < 4; carrier++) feed(carrier, 40);
    strobe();
    wait_headers(4, 200);
    repeat (20) @(posedge core_clk);
    for (int carrier = 0; carrier < 3; carrier++)
      if (status_seen[carrier] != STATUS_NO_WINDOW)
        fail($sformatf("carrier %0d status %0d after reset, expected NO_WINDOW", carrier, status_seen[carrier]));
    if (status_seen[3] != STATUS_DISABLED) fail($sformatf("carrier 3 status %0d, expected DISABLED", status_seen[3]));
    if (words != 3 * 9 + 1) fail($sformatf("%0d record words, expected %0d", words, 3 * 9 + 1));
    expect_read(ADDR_WINDOW, 32'h0);
    expect_read(ADDR_STATUS, 32'h0);

    // memory BIST from idle, so that every macro is read through its compare
    write_okay(ADDR_CTRL, 32'h0);
    @(negedge core_clk);
    bist_start = 1'b1;
    for (int cycle = 0; cycle < 11000 && bist_done !== 1'b1; cycle++) @(posedge core_clk);
    bist_start = 1'b0;
    if (bist_done !== 1'b1) fail("no bist_done");
    if (bist_fail !== 1'b0) fail("bist_fail after the pass");
    expect_read(ADDR_STATUS, 32'h4);

    // a short core reset in mid-traffic, with the bus reset held apart
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_registers();
    expect_read(ADDR_STATUS, 32'h0);

    // a bus reset alone
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (3) @(negedge hclk);
    hresetn = 1'b1;
    wait_registers();
    expect_read(ADDR_CTRL, 32'h0);
    repeat (50) @(posedge core_clk);
    finish_run();
  end

endmodule
