// Unit testbench of maa_sequencer and maa_result with stand-in stages
`timescale 1ns / 1ps

module maa_sequencer_tb;

  localparam int FRONTEND_CYCLES = 860;
  localparam int SYNC_CYCLES     = 500;
  localparam int DETECT_CYCLES   = 836;
  localparam int FIT_MAC_CYCLES  = 2000;
  localparam int FIT_CYCLES      = 2600;
  localparam int TRACE_FIRST     = 100;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.8075 clk = ~clk;

  // Stand-ins read the cycle that is ending at a posedge, the receiver the current one.
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // configuration and strobe
  logic        slot_pulse = 1'b0;
  logic        run = 1'b1;
  logic        bist_running = 1'b0;
  logic [3:0]  carrier_enable = 4'hf;
  logic [7:0]  carrier_modulation = 8'b11_10_01_00;
  logic [11:0] carrier_tsc = 12'o7531;
  logic [3:0]  window_ok = 4'hf;
  logic [19:0] after_snapshot;
  logic        missed_clear = 1'b0;

  // sequencer outputs
  logic        accept;
  logic        busy;
  logic [15:0] missed_slots;
  logic [51:0] burst_cycles;
  logic [2:0]  mac_owner;
  logic [1:0]  stage_carrier;
  logic [1:0]  stage_modulation;
  logic [2:0]  stage_tsc;
  logic        measure_buffer;
  logic        frontend_start;
  logic        frontend_abort;
  logic        frontend_buffer;
  logic [1:0]  frontend_carrier;
  logic [1:0]  frontend_modulation;
  logic        sync_start;
  logic        detect_start;
  logic        fit_start;
  logic        record_start;
  logic [3:0]  record_status;
  logic        record_done;

  // stage answers
  logic         frontend_done = 1'b0;
  logic         frontend_waiting = 1'b0;
  logic         sync_done = 1'b0;
  logic         sync_ok = 1'b0;
  logic         detect_done = 1'b0;
  logic         fit_mac_done = 1'b0;
  logic         fit_done = 1'b0;
  logic         trace_we = 1'b0;
  logic [29:0]  trace_data = '0;
  logic [239:0] summary = '0;

  logic        res_valid;
  logic [31:0] res_data;
  logic        bist_mismatch;

  maa_sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (rst_n),
    .slot_pulse         (slot_pulse),
    .run                (run),
    .bist_running       (bist_running),
    .carrier_enable     (carrier_enable),
    .carrier_modulation (carrier_modulation),
    .carrier_tsc        (carrier_tsc),
    .window_ok          (window_ok),
    .after_snapshot     (after_snapshot),
    .accept             (accept),
    .busy               (busy),
    .missed_slots       (missed_slots),
    .missed_clear       (missed_clear),
    .burst_cycles       (burst_cycles),
    .mac_owner          (mac_owner),
    .stage_carrier      (stage_carrier),
    .stage_modulation   (stage_modulation),
    .stage_tsc          (stage_tsc),
    .measure_buffer     (measure_buffer),
    .frontend_start     (frontend_start),
    .frontend_abort     (frontend_abort),
    .frontend_buffer    (frontend_buffer),
    .frontend_carrier   (frontend_carrier),
    .frontend_modulation(frontend_modulation),
    .frontend_done      (frontend_done),
    .frontend_waiting   (frontend_waiting),
    .sync_start         (sync_start),
    .sync_done          (sync_done),
    .sync_ok            (sync_ok),
    .detect_start       (detect_start),
    .detect_done        (detect_done),
    .fit_start          (fit_start),
    .fit_mac_done       (fit_mac_done),
    .fit_done           (fit_done),
    .record_start       (record_start),
    .record_status      (record_status),
    .record_done        (record_done)
  );

  maa_result u_result (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .mem_hold     (1'b0),
    .start        (record_start),
    .status       (record_status),
    .carrier      (stage_carrier),
    .modulation   (stage_modulation),
    .summary      (summary),
    .trace_we     (trace_we),
    .trace_data   (trace_data),
    .done         (record_done),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .bist_ctl     ('0),
    .bist_mismatch(bist_mismatch)
  );

  int errors = 0;

  task automatic check(input logic condition, input string message);
    if (condition !== 1'b1) begin
      $display("ERROR cycle %0d: %s", cycle, message);
      errors++;
    end
  endtask

  // bench plan of one slot, with the configuration as it stood at the accept
  logic [3:0]  plan_enable;
  logic [7:0]  plan_modulation;
  logic [11:0] plan_tsc;
  logic [3:0]  plan_window;
  logic [3:0] stuck = '0;
  logic [3:0] sync_pass = 4'hf;
  int         accept_cycle;
  int         frontend_start_cycle [4];
  int         last_word_cycle [4];
  logic [29:0] trace_written [4][148];
  logic [29:0] summary_sent [4][8];

  // Capture stand-in: a stuck carrier never gets a sample after the snapshot, the others have all 23.
  for (genvar k = 0; k < 4; k++) begin : g_after
    assign after_snapshot[5*k +: 5] = stuck[k] ? 5'd0 : 5'd23;
  end

  // front end stand-in
  logic       frontend_busy = 1'b0;
  logic [1:0] frontend_owner_carrier;
  int         frontend_left;

  always @(posedge clk) begin
    frontend_done <= 1'b0;
    if (!rst_n) begin
      frontend_busy    <= 1'b0;
      frontend_waiting <= 1'b0;
    end else if (frontend_abort) begin
      check(frontend_busy, "abort with no front end running");
      check(cycle - accept_cycle >= 3000, $sformatf("abort %0d cycles after the accept", cycle - accept_cycle));
      frontend_busy    <= 1'b0;
      frontend_waiting <= 1'b0;
    end else if (frontend_start) begin
      check(!frontend_busy, "front end started twice");
      check(mac_owner == 3'd0, "front end started without the datapath");
      check(frontend_buffer == frontend_carrier[0], "front-end buffer is not carrier mod 2");
      check(frontend_modulation == plan_modulation[2*frontend_carrier +: 2], $sformatf("front-end modulation %0d of carrier %0d, plan %b", frontend_modulation, frontend_carrier, plan_modulation));
      frontend_busy          <= 1'b1;
      frontend_owner_carrier <= frontend_carrier;
      frontend_left          <= FRONTEND_CYCLES;
      frontend_start_cycle[frontend_carrier] = cycle;
    end else if (frontend_busy) begin
      check(mac_owner == 3'd0, "front end running without the datapath");
      check(frontend_carrier == frontend_owner_carrier, "front-end carrier changed while running");
      if (stuck[frontend_owner_carrier]) begin
        frontend_waiting <= 1'b1;
      end else if (frontend_left == 0) begin
        frontend_done <= 1'b1;
        frontend_busy <= 1'b0;
      end else begin
        frontend_left <= frontend_left - 1;
      end
    end
  end

  // sync, detector and fit stand-ins share one timer
  typedef enum logic [1:0] {STAND_IDLE, STAND_SYNC, STAND_DETECT, STAND_FIT} stand_t;
  stand_t     stand = STAND_IDLE;
  int         stand_cycles;
  logic [1:0] stand_carrier;
  logic       mac_released;

  always @(posedge clk) begin
    sync_done    <= 1'b0;
    detect_done  <= 1'b0;
    fit_mac_done <= 1'b0;
    fit_done     <= 1'b0;
    trace_we     <= 1'b0;
    if (!rst_n) begin
      stand <= STAND_IDLE;
    end else begin
      if (sync_start || detect_start || fit_start) begin
        check(stand == STAND_IDLE, "stage started while another runs");
        check(stage_modulation == plan_modulation[2*stage_carrier +: 2], "stage modulation");
        check(stage_tsc == plan_tsc[3*stage_carrier +: 3], "stage training code");
        check(measure_buffer == stage_carrier[0], "measure buffer is not carrier mod 2");
        stand_cycles  <= 0;
        stand_carrier <= stage_carrier;
        mac_released  <= 1'b0;
      end
      if (sync_start) begin
        check(!frontend_busy, "sync started beside the front end");
        stand <= STAND_SYNC;
      end
      if (detect_start) begin
        stand <= STAND_DETECT;
      end
      if (fit_start) begin
        stand <= STAND_FIT;
      end

      if (stand != STAND_IDLE) begin
        stand_cycles <= stand_cycles + 1;
        check(stage_carrier == stand_carrier, "stage carrier changed while running");
        if (!(stand == STAND_FIT && mac_released)) begin
          check(mac_owner == 3'(stand), $sformatf("owner %0d while stage %0d runs", mac_owner, stand));
        end
      end

      case (stand)
        STAND_SYNC: begin
          if (stand_cycles == SYNC_CYCLES) begin
            sync_done <= 1'b1;
            sync_ok   <= sync_pass[stand_carrier];
            stand     <= STAND_IDLE;
          end
        end
        STAND_DETECT: begin
          if (stand_cycles == DETECT_CYCLES) begin
            detect_done <= 1'b1;
            stand       <= STAND_IDLE;
          end
        end
        STAND_FIT: begin
          if (stand_cycles >= TRACE_FIRST && stand_cycles < TRACE_FIRST + 148) begin
            trace_written[stand_carrier][stand_cycles - TRACE_FIRST] = 30'($urandom);
            trace_we   <= 1'b1;
            trace_data <= trace_written[stand_carrier][stand_cycles - TRACE_FIRST];
          end
          if (stand_cycles == FIT_MAC_CYCLES) begin
            fit_mac_done <= 1'b1;
            mac_released <= 1'b1;
          end
          if (stand_cycles == FIT_CYCLES) begin
            for (int i = 0; i < 8; i++) begin
              summary_sent[stand_carrier][i] = 30'($urandom);
              summary[30*i +: 30] <= summary_sent[stand_carrier][i];
            end
            fit_done <= 1'b1;
            stand    <= STAND_IDLE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // no control output unknown once out of reset
  always @(negedge clk) begin
    if (rst_n) begin
      check((^{accept, busy, missed_slots, burst_cycles, mac_owner, stage_carrier, stage_modulation, stage_tsc,
               frontend_start, frontend_abort, frontend_carrier, sync_start, detect_start, fit_start,
               record_start, record_status, record_done, res_valid}) !== 1'bx,
            "control output unknown");
    end
  end

  // record receiver
  int          flip_trace = 0;
  logic [31:0] words [$];
  int          record_cycle [$];

  always @(negedge clk) begin
    if (res_valid) begin
      words.push_back(res_data);
      record_cycle.push_back(cycle);
    end
  end

  function automatic logic [3:0] expected_status(input int k);
    if (!plan_enable[k]) return 4'd4;
    if (!plan_window[k]) return 4'd1;
    if (stuck[k]) return 4'd2;
    if (!sync_pass[k]) return 4'd3;
    return 4'd0;
  endfunction

  // Check the four records sent since the last call against the plan.
  task automatic check_records(input string name);
    int position = 0;
    for (int k = 0; k < 4; k++) begin
      logic [3:0]  status;
      logic [31:0] header;
      int          length;
      status = expected_status(k);
      length = status == 4'd0 ? 157 : (status == 4'd4 ? 1 : 9);
      if (position >= words.size()) begin
        check(1'b0, $sformatf("%s: record %0d missing", name, k));
        break;
      end
      header = words[position];
      check(header == {8'hEA, 2'(k), plan_modulation[2*k +: 2], status, 7'd0, 9'(length)},
            $sformatf("%s: header %h for carrier %0d", name, header, k));
      for (int i = 1; i < length && position + i < words.size(); i++) begin
        logic [31:0] expect_word;
        if (i < 9) begin
          expect_word = {2'b10, status == 4'd0 ? summary_sent[k][i-1] : 30'd0};
        end else begin
          expect_word = {2'b01, trace_written[k][i-9]};
          if (flip_trace != 0 && k == 0 && i == 100) begin
            expect_word[0] = !expect_word[0];
          end
        end
        check(words[position + i] == expect_word, $sformatf("%s: carrier %0d word %0d %h, expected %h", name, k, i, words[position + i], expect_word));
        check(record_cycle[position + i] == record_cycle[position] + i, $sformatf("%s: gap inside record %0d", name, k));
      end
      last_word_cycle[k] = record_cycle[position + length - 1];
      if (k > 0) begin
        check(record_cycle[position] > last_word_cycle[k-1], "records out of order");
      end
      position += length;
    end
    check(position == words.size(), $sformatf("%s: %0d words sent, %0d expected", name, words.size(), position));
    words.delete();
    record_cycle.delete();
  endtask

  task automatic strobe();
    @(negedge clk) slot_pulse = 1'b1;
    @(negedge clk) slot_pulse = 1'b0;
    if (accept) begin
      accept_cycle = cycle;
      plan_enable = carrier_enable;
      plan_modulation = carrier_modulation;
      plan_tsc = carrier_tsc;
      plan_window = window_ok;
    end
  endtask

  task automatic slot(input string name);
    strobe();
    check(accept && busy, $sformatf("%s: strobe not accepted", name));
    while (busy) begin
      @(negedge clk);
    end
    check(cycle - 1 == record_cycle[record_cycle.size() - 1], $sformatf("%s: busy did not end after the last word", name));
    check_records(name);
    for (int k = 0; k < 4; k++) begin
      if (expected_status(k) == 4'd0 || expected_status(k) == 4'd2 || expected_status(k) == 4'd3) begin
        check(burst_cycles[13*k +: 13] == 13'(last_word_cycle[k] - frontend_start_cycle[k] + 1),
              $sformatf("%s: burst_cycles[%0d] %0d, measured %0d", name, k, burst_cycles[13*k +: 13],
                        last_word_cycle[k] - frontend_start_cycle[k] + 1));
      end
      $display("FIGURE %s_finish_%0d %0d", name, k, last_word_cycle[k] - accept_cycle);
    end
  endtask

  initial begin
    if ($test$plusargs("break_trace")) begin
      flip_trace = 1;
    end
    repeat (3) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    repeat (5) @(negedge clk);

    // four OK carriers
    slot("all_ok");

    // the other outcomes
    carrier_enable = 4'b1101;
    window_ok = 4'b1011;
    sync_pass = 4'b0111;
    carrier_modulation = 8'b01_11_00_10;
    slot("outcomes");

    // carrier 0 never gets its last samples
    carrier_enable = 4'hf;
    window_ok = 4'hf;
    sync_pass = 4'hf;
    stuck = 4'b0001;
    slot("timeout");
    stuck = '0;

    // strobes while busy, stopped, or in BIST are counted
    fork
      slot("busy_strobe");
      begin
        repeat (4000) @(negedge clk);
        strobe();
        check(!accept && missed_slots == 16'd1, "strobe while busy");
        carrier_modulation = 8'b00_00_00_00;
      end
    join
    carrier_modulation = 8'b11_10_01_00;
    run = 1'b0;
    strobe();
    run = 1'b1;
    bist_running = 1'b1;
    strobe();
    bist_running = 1'b0;
    @(negedge clk);
    check(!busy && missed_slots == 16'd3, $sformatf("missed_slots %0d, expected 3", missed_slots));

    // clear and an ignored strobe in the same cycle leave 1
    run = 1'b0;
    @(negedge clk) begin
      slot_pulse = 1'b1;
      missed_clear = 1'b1;
    end
    @(negedge clk) begin
      slot_pulse = 1'b0;
      missed_clear = 1'b0;
    end
    check(missed_slots == 16'd1, $sformatf("missed_slots %0d after clear and strobe", missed_slots));
    missed_clear = 1'b1;
    @(negedge clk) missed_clear = 1'b0;
    check(missed_slots == 16'd0, "missed_slots not cleared");
    run = 1'b1;

    // A strobe on the pins with the last word reaches slot_pulse one cycle
    // later and is ignored, one cycle after that it is accepted.
    fork
      slot("back_to_back");
      begin
        while (!(record_done && stage_carrier == 2'd3)) begin
          @(negedge clk);
        end
        @(negedge clk);
        slot_pulse = 1'b1;
        @(negedge clk);
        check(!accept && missed_slots == 16'd1, "strobe with the last word not ignored");
        @(negedge clk);
        check(accept && busy, "strobe one cycle after the last word not accepted");
        slot_pulse = 1'b0;
        accept_cycle = cycle;
        plan_enable = carrier_enable;
        plan_modulation = carrier_modulation;
        plan_tsc = carrier_tsc;
        plan_window = window_ok;
      end
    join
    while (busy) begin
      @(negedge clk);
    end
    check_records("after_back_to_back");
    missed_clear = 1'b1;
    @(negedge clk) missed_clear = 1'b0;

    // core reset in the middle of carrier 1's record
    strobe();
    while (!(record_start && stage_carrier == 2'd1)) begin
      @(negedge clk);
    end
    repeat (40) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    check(!res_valid && !busy && mac_owner == 3'd7, "outputs after reset");
    rst_n = 1'b1;
    words.delete();
    record_cycle.delete();
    repeat (3) @(negedge clk);
    slot("after_reset");

    if (errors == 0) begin
      $display("PASS maa_sequencer and maa_result");
    end else begin
      $display("FAIL maa_sequencer and maa_result, %0d errors", errors);
    end
    $finish;
  end

endmodule
