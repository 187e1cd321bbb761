// Unit testbench of maa_mbist with the ten memory wrappers
`timescale 1ns / 1ps

module maa_mbist_tb;

  localparam int MACROS = 10;

  // March C- takes 10 x 1024 ops, plus 2 + 2 cycles before and 5 + 3 after.
  localparam int RUNNING_CYCLES = 10252;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.8075 clk = ~clk;

  logic         start = 1'b0;
  logic         run = 1'b0;
  logic         busy = 1'b0;
  logic         hammer = 1'b0;
  logic         break_hold = 1'b0;
  logic         mem_hold;
  logic         wrapper_hold;
  logic [149:0] bist_ctl;
  logic [9:0]   bist_mismatch;
  logic         running;
  logic         done;
  logic         fail;
  logic [9:0]   fail_map;

  maa_mbist u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .start        (start),
    .run          (run),
    .busy         (busy),
    .mem_hold     (mem_hold),
    .bist_ctl     (bist_ctl),
    .bist_mismatch(bist_mismatch),
    .running      (running),
    .done         (done),
    .fail         (fail),
    .fail_map     (fail_map)
  );

  assign wrapper_hold = mem_hold && !break_hold;

  // The functional ports are kept busy to check that the hold keeps them off.
  logic [31:0] ring_rdata [4];
  logic [63:0] wide_rdata [3];
  logic [47:0] survivor_rdata [2];
  logic [31:0] trace_rdata;

  for (genvar m = 0; m < 4; m++) begin : g_ring
    maa_sram_2p_1024x32 u_wrapper (
      .clk          (clk),
      .scan_en      (1'b0),
      .mem_hold     (wrapper_hold),
      .wreq         (hammer),
      .waddr        (10'd0),
      .wdata        (32'h5555_aaaa),
      .rreq         (hammer),
      .raddr        (10'd1),
      .rdata        (ring_rdata[m]),
      .bist_ctl     (bist_ctl[15*m +: 15]),
      .bist_mismatch(bist_mismatch[m])
    );
  end

  for (genvar m = 0; m < 3; m++) begin : g_wide
    maa_sram_1p_512x64 u_wrapper (
      .clk          (clk),
      .scan_en      (1'b0),
      .mem_hold     (wrapper_hold),
      .req          (hammer),
      .we           (1'b1),
      .addr         (9'd3),
      .wdata        (64'h0123_4567_89ab_cdef),
      .rdata        (wide_rdata[m]),
      .bist_ctl     (bist_ctl[15*(m+4) +: 15]),
      .bist_mismatch(bist_mismatch[m+4])
    );
  end

  for (genvar m = 0; m < 2; m++) begin : g_survivor
    maa_sram_1p_256x48 u_wrapper (
      .clk          (clk),
      .scan_en      (1'b0),
      .mem_hold     (wrapper_hold),
      .req          (hammer),
      .we           (1'b1),
      .addr         (8'd7),
      .wdata        (48'h0123_4567_89ab),
      .rdata        (survivor_rdata[m]),
      .bist_ctl     (bist_ctl[15*(m+7) +: 15]),
      .bist_mismatch(bist_mismatch[m+7])
    );
  end

  maa_sram_2p_256x32 u_trace (
    .clk          (clk),
    .scan_en      (1'b0),
    .mem_hold     (wrapper_hold),
    .wreq         (hammer),
    .waddr        (8'd9),
    .wdata        (32'h0f0f_f0f0),
    .rreq         (hammer),
    .raddr        (8'd9),
    .rdata        (trace_rdata),
    .bist_ctl     (bist_ctl[135 +: 15]),
    .bist_mismatch(bist_mismatch[9])
  );

  // macro pins
  logic [MACROS-1:0] pin_bist_en;
  logic [MACROS-1:0] pin_access;

  for (genvar m = 0; m < 4; m++) begin : g_ring_pins
    assign pin_bist_en[m] = g_ring[m].u_wrapper.u_macro.A_BIST_EN;
    assign pin_access[m] = g_ring[m].u_wrapper.u_macro.A_MEN | g_ring[m].u_wrapper.u_macro.B_MEN
                         | g_ring[m].u_wrapper.u_macro.A_BIST_MEN | g_ring[m].u_wrapper.u_macro.B_BIST_MEN;
  end

  for (genvar m = 0; m < 3; m++) begin : g_wide_pins
    assign pin_bist_en[m+4] = g_wide[m].u_wrapper.u_macro.A_BIST_EN;
    assign pin_access[m+4] = g_wide[m].u_wrapper.u_macro.A_MEN | g_wide[m].u_wrapper.u_macro.A_BIST_MEN;
  end

  for (genvar m = 0; m < 2; m++) begin : g_survivor_pins
    assign pin_bist_en[m+7] = g_survivor[m].u_wrapper.u_macro.A_BIST_EN;
    assign pin_access[m+7] = g_survivor[m].u_wrapper.u_macro.A_MEN | g_survivor[m].u_wrapper.u_macro.A_BIST_MEN;
  end

  assign pin_bist_en[9] = u_trace.u_macro.A_BIST_EN;
  assign pin_access[9] = u_trace.u_macro.A_MEN | u_trace.u_macro.B_MEN
                       | u_trace.u_macro.A_BIST_MEN | u_trace.u_macro.B_BIST_MEN;

  // No access two cycles either side of a BIST_EN change, one more than the
  // macro needs. A core reset stops BIST at once and is left out.
  int errors = 0;
  logic [MACROS-1:0] enable_history [4];
  logic [MACROS-1:0] access_history [4];
  logic [3:0]        reset_history = '0;

  always @(negedge clk) begin
    for (int i = 3; i > 0; i--) begin
      enable_history[i] = enable_history[i-1];
      access_history[i] = access_history[i-1];
    end
    enable_history[0] = pin_bist_en;
    access_history[0] = pin_access;
    reset_history = {reset_history[2:0], rst_n};
    if (reset_history == 4'b1111) begin
      for (int m = 0; m < MACROS; m++) begin
        if (enable_history[2][m] !== enable_history[1][m]) begin
          for (int i = 0; i < 4; i++) begin
            if (access_history[i][m] !== 1'b0) begin
              $display("ERROR macro %0d accessed %0d cycles from its BIST_EN change at %0t", m, 2 - i, $time);
              errors++;
            end
          end
        end
      end
    end
  end

  // no control output unknown once out of reset
  always @(negedge clk) begin
    if (rst_n) begin
      check((^{mem_hold, bist_ctl, running, done, fail, fail_map}) !== 1'bx, "control output unknown");
    end
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic pulse_start();
    @(negedge clk) start = 1'b1;
    cycles(4);
    @(negedge clk) start = 1'b0;
  endtask

  task automatic check(input logic condition, input string message);
    if (condition !== 1'b1) begin
      $display("ERROR %s", message);
      errors++;
    end
  endtask

  // one full run, returning the number of cycles with running high
  int running_count = 0;

  always @(negedge clk) begin
    if (running) begin
      running_count++;
    end
  end

  task automatic run_bist(output int length);
    running_count = 0;
    pulse_start();
    for (int i = 0; i < 2 * RUNNING_CYCLES && !done; i++) begin
      @(negedge clk);
    end
    cycles(2);
    length = running_count;
  endtask

  int length;

  initial begin
    if ($test$plusargs("break_hold")) begin
      break_hold = 1'b1;
    end

    cycles(3);
    @(negedge clk) rst_n = 1'b1;
    hammer = 1'b1;
    cycles(5);

    // refused while running or busy
    run = 1'b1;
    pulse_start();
    cycles(10);
    check(!running && !mem_hold, "start accepted while run = 1");
    run = 1'b0;
    busy = 1'b1;
    pulse_start();
    cycles(10);
    check(!running && !mem_hold, "start accepted while busy = 1");
    busy = 1'b0;

    // clean pass
    run_bist(length);
    check(done && !fail && fail_map == '0, $sformatf("clean pass reported fail, map %b", fail_map));
    check(length == RUNNING_CYCLES, $sformatf("running for %0d cycles, expected %0d", length, RUNNING_CYCLES));
    check(!mem_hold && pin_bist_en == '0, "hold or BIST_EN left on after the pass");
    $display("FIGURE bist_cycles %0d", length);

    // done holds until the next accepted start
    cycles(50);
    check(done, "done dropped without a start");

    // stuck-at-1 on survivor 0, stuck-at-0 on ring 2
    force g_survivor[0].u_wrapper.macro_dout[5] = 1'b1;
    force g_ring[2].u_wrapper.macro_dout[31] = 1'b0;
    run_bist(length);
    release g_survivor[0].u_wrapper.macro_dout[5];
    release g_ring[2].u_wrapper.macro_dout[31];
    check(done && fail && fail_map == 10'b00_1000_0100, $sformatf("injected faults gave fail %b, map %b", fail, fail_map));

    // core reset in the middle of a pass
    pulse_start();
    cycles(3000);
    check(running && mem_hold, "second pass not running");
    // the functional clients are in reset as well
    @(negedge clk) rst_n = 1'b0;
    hammer = 1'b0;
    cycles(2);
    check(!running && !done && !fail && !mem_hold && fail_map == '0, "reset did not stop the pass");
    @(negedge clk) rst_n = 1'b1;
    cycles(5);
    check(pin_bist_en == '0, "BIST_EN still on after reset");
    hammer = 1'b1;

    // a pass right after the reset is clean again
    run_bist(length);
    check(done && !fail && length == RUNNING_CYCLES, "pass after reset");

    if (errors == 0) begin
      $display("PASS maa_mbist");
    end else begin
      $display("FAIL maa_mbist, %0d errors", errors);
    end
    $finish;
  end

endmodule
