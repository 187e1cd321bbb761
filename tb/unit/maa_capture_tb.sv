// Unit testbench of maa_capture: ring writes, fill counts, snapshot and read port
`timescale 1ns / 1ps

module maa_capture_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.8075 clk = ~clk;

  logic        mem_hold = 1'b0;
  logic        dc_valid = 1'b0;
  logic [1:0]  dc_carrier = '0;
  logic [31:0] dc_data = '0;
  logic        dc_slot = 1'b0;
  logic        slot_pulse;
  logic        accept = 1'b0;
  logic        allow_accept = 1'b1;
  logic [3:0]  window_ok;
  logic [19:0] after_snapshot;
  logic        rd_en = 1'b0;
  logic [1:0]  rd_carrier = '0;
  logic [9:0]  rd_index = '0;
  logic [31:0] rd_data;
  logic        rd_valid;
  logic [3:0]  bist_mismatch;

  maa_capture u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .mem_hold      (mem_hold),
    .dc_valid      (dc_valid),
    .dc_carrier    (dc_carrier),
    .dc_data       (dc_data),
    .dc_slot       (dc_slot),
    .slot_pulse    (slot_pulse),
    .accept        (accept),
    .window_ok     (window_ok),
    .after_snapshot(after_snapshot),
    .rd_en         (rd_en),
    .rd_carrier    (rd_carrier),
    .rd_index      (rd_index),
    .rd_data       (rd_data),
    .rd_valid      (rd_valid),
    .bist_ctl      ('0),
    .bist_mismatch (bist_mismatch)
  );

  // the sequencer accepts one cycle after slot_pulse
  always @(posedge clk) begin
    accept <= slot_pulse && allow_accept && rst_n;
  end

  int errors = 0;
  int cycle = 0;
  int offset = 0;

  always @(posedge clk) begin
    cycle++;
  end

  task automatic check(input logic condition, input string message);
    if (condition !== 1'b1) begin
      $display("ERROR %s", message);
      errors++;
    end
  endtask

  // bench model of the rings: sample n of carrier c carries {c, n}
  int written [4];
  int filled [4];
  int strobe_count [4];
  int after [4];
  logic in_slot = 1'b0;

  function automatic logic [31:0] sample_word(input int carrier, input int number);
    return {2'(carrier), 30'(number)};
  endfunction

  // One sample slot per cycle, with the given carrier or none, and an optional strobe.
  task automatic drive(input int carrier, input logic strobe);
    @(negedge clk);
    dc_valid = carrier >= 0;
    dc_slot = strobe;
    if (carrier >= 0) begin
      dc_carrier = 2'(carrier);
      dc_data = sample_word(carrier, written[carrier]);
      written[carrier]++;
      filled[carrier]++;
      if (in_slot && !strobe) begin
        after[carrier]++;
      end
    end
    if (strobe && allow_accept) begin
      for (int c = 0; c < 4; c++) begin
        strobe_count[c] = written[c];
        after[c] = 0;
      end
      in_slot = 1'b1;
    end
  endtask

  task automatic idle(input int count);
    repeat (count) drive(-1, 1'b0);
  endtask

  // samples spread over the carriers, skipping carrier `starved` every other round
  task automatic stream(input int rounds, input int starved);
    for (int r = 0; r < rounds; r++) begin
      for (int c = 0; c < 4; c++) begin
        if (c != starved || r % 2 == 0) begin
          drive(c, 1'b0);
        end
      end
      if (r % 3 == 0) begin
        idle(1);
      end
    end
  endtask

  // window check of every carrier against the model, two cycles after the strobe
  task automatic check_window();
    for (int c = 0; c < 4; c++) begin
      check(window_ok[c] == (filled[c] - after[c] >= 665),
            $sformatf("carrier %0d window_ok %b with %0d words before the strobe", c, window_ok[c], filled[c] - after[c]));
    end
  endtask

  // no control output unknown once out of reset
  always @(negedge clk) begin
    if (rst_n) begin
      check((^{slot_pulse, window_ok, after_snapshot, rd_valid}) !== 1'bx, "control output unknown");
    end
  end

  // read port: request at a negedge, data three cycles later
  int        expect_cycle [$];
  logic [31:0] expect_word [$];

  always @(negedge clk) begin
    if (rd_valid) begin
      if (expect_word.size() == 0) begin
        $display("ERROR rd_valid without a request");
        errors++;
      end else begin
        check(cycle - expect_cycle[0] == 3, $sformatf("read returned after %0d cycles", cycle - expect_cycle[0]));
        check(rd_data === expect_word[0], $sformatf("read %h, expected %h", rd_data, expect_word[0]));
        void'(expect_cycle.pop_front());
        void'(expect_word.pop_front());
      end
    end
  end

  // Read carrier c's whole window. Word j >= 665 is requested only when
  // after_snapshot allows it, and samples are fed until it does.
  task automatic read_window(input int c);
    for (int j = 0; j < 688; j++) begin
      while (j >= 665 && j - 665 >= int'(after_snapshot[5*c +: 5])) begin
        drive(c, 1'b0);
      end
      @(negedge clk);
      dc_valid = 1'b0;
      dc_slot = 1'b0;
      rd_en = 1'b1;
      rd_carrier = 2'(c);
      rd_index = 10'(j);
      expect_cycle.push_back(cycle);
      expect_word.push_back(sample_word(c, strobe_count[c] - 665 + j + offset));
      @(negedge clk);
      rd_en = 1'b0;
    end
    idle(5);
  endtask

  initial begin
    if ($test$plusargs("break_snapshot")) begin
      offset = 1;
    end
    if ($test$plusargs("break_unknown")) begin
      fork
        begin
          repeat (500) @(posedge clk);
          force u_dut.window_ok[2] = 1'bx;
          repeat (2) @(posedge clk);
          release u_dut.window_ok[2];
        end
      join_none
    end
    for (int c = 0; c < 4; c++) begin
      written[c] = 0;
      filled[c] = 0;
      after[c] = 0;
    end

    repeat (3) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;

    // too few samples: no window on any carrier
    stream(300, -1);
    drive(1, 1'b1);
    idle(2);
    check_window();
    in_slot = 1'b0;

    // past one ring lap, strobe together with a carrier 2 sample
    stream(900, 3);
    drive(2, 1'b1);
    idle(2);
    check_window();
    for (int c = 0; c < 4; c++) begin
      if (window_ok[c]) begin
        read_window(c);
      end
    end
    for (int c = 0; c < 4; c++) begin
      check(after_snapshot[5*c +: 5] == ((after[c] > 23) ? 5'd23 : 5'(after[c])),
            $sformatf("carrier %0d after_snapshot %0d, model %0d", c, after_snapshot[5*c +: 5], after[c]));
    end

    // an ignored strobe leaves the snapshot alone
    allow_accept = 1'b0;
    drive(0, 1'b1);
    idle(2);
    allow_accept = 1'b1;
    stream(10, -1);
    read_window(0);
    in_slot = 1'b0;

    // BIST hold empties the rings
    idle(3);
    mem_hold = 1'b1;
    idle(20);
    mem_hold = 1'b0;
    idle(3);
    for (int c = 0; c < 4; c++) begin
      filled[c] = 0;
    end
    stream(660, 1);
    drive(-1, 1'b1);
    idle(2);
    check_window();
    in_slot = 1'b0;
    stream(20, 1);
    drive(0, 1'b1);
    idle(2);
    check_window();
    stream(30, -1);
    read_window(3);
    in_slot = 1'b0;

    // a core reset empties the rings as well
    @(negedge clk) rst_n = 1'b0;
    idle(2);
    @(negedge clk) rst_n = 1'b1;
    for (int c = 0; c < 4; c++) begin
      filled[c] = 0;
    end
    stream(100, -1);
    drive(3, 1'b1);
    idle(2);
    check_window();
    check(window_ok == '0, "window after reset");

    idle(5);
    check(expect_word.size() == 0, "reads left without data");
    if (errors == 0) begin
      $display("PASS maa_capture");
    end else begin
      $display("FAIL maa_capture, %0d errors", errors);
    end
    $finish;
  end

endmodule
