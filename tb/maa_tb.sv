// Self-checking top-level testbench of maa
module maa_tb;

  // register map
  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [11:0] ADDR_CTRL     = 12'h004;
  localparam logic [11:0] ADDR_STATUS   = 12'h008;
  localparam logic [11:0] ADDR_MISSED   = 12'h00C;
  localparam logic [11:0] ADDR_BIST_MAP = 12'h010;
  localparam logic [11:0] ADDR_WINDOW   = 12'h014;
  localparam logic [11:0] ADDR_CARRIER  = 12'h020;
  localparam logic [11:0] ADDR_BURST    = 12'h030;
  localparam logic [11:0] ADDR_TSC      = 12'h040;
  localparam logic [11:0] ADDR_FILTER   = 12'h080;
  localparam logic [11:0] ADDR_ISI      = 12'h100;
  localparam logic [11:0] ADDR_PULSE0   = 12'h400;
  localparam logic [11:0] ADDR_PULSE1   = 12'h500;
  localparam logic [31:0] ID_VALUE      = 32'h4D41_4101;
  localparam logic [31:0] CARRIER_MASK  = 32'h0000_0077;

  // default tables, the reset values of the table registers
  localparam logic [25:0] TSC_DEFAULT [8] = '{26'h097_0897, 26'h0B7_78B7, 26'h10E_E90E, 26'h11E_D11E,
                                              26'h06B_906B, 26'h13A_C13A, 26'h29F_629F, 26'h3BC_4BBC};
  localparam int FILTER_DEFAULT [8] = '{-10, -117, -247, 2, 1105, 3135, 5469, 7047};
  localparam int ISI_DEFAULT [5] = '{16384, 6701, 145, -8, 0};
  localparam int PULSE0_DEFAULT [57] = '{16384, 16330, 16168, 15901, 15534, 15074, 14527, 13904,
                                         13215, 12470, 11682, 10863, 10024, 9178, 8335, 7506,
                                         6701, 5928, 5194, 4506, 3867, 3282, 2752, 2277,
                                         1857, 1490, 1175, 907, 683, 500, 352, 235,
                                         145, 78, 30, -4, -25, -38, -43, -44,
                                         -42, -38, -33, -28, -23, -18, -14, -10,
                                         -8, -6, -4, -3, -2, -1, -1, 0,
                                         0};
  localparam int PULSE1_DEFAULT [25] = '{1011, 1006, 990, 964, 928, 885, 833, 776,
                                         715, 650, 584, 518, 453, 390, 331, 276,
                                         226, 181, 142, 109, 80, 57, 38, 24,
                                         12};

  // records
  localparam logic [7:0] HEADER_CODE = 8'hEA;
  localparam int STATUS_OK        = 0;
  localparam int STATUS_NO_WINDOW = 1;
  localparam int STATUS_TIMEOUT   = 2;
  localparam int STATUS_NO_SYNC   = 3;
  localparam int STATUS_DISABLED  = 4;
  localparam int SUMMARY_WORDS    = 8;
  localparam int TRACE_WORDS      = 148;

  // schedule
  localparam int DEADLINE       = 7500;
  localparam int WINDOW_BEFORE  = 665;
  localparam int SAMPLES_NEEDED = 21;
  localparam int SAMPLE_TIMEOUT = 3000;

  // The sample timeout is only judged this far from its edge, because the input registers and the
  // sequencer add a few cycles that the interface does not pin down.
  localparam int TIMEOUT_MARGIN = 16;

  // Carrier 0's front end is aborted at the limit and its short record follows at once.
  localparam int TIMEOUT_RECORD = 40;

  // The synchronizer holds the core in reset for two edges after core_rst_n rises.
  localparam int RELEASE_EDGES = 2;

  // One March C- pass, from the bist_start edge to bist_done. The bench changes bist_start half a
  // cycle from any edge, so the synchronizer takes exactly two edges and no tolerance is needed.
  localparam int BIST_SYNC_EDGES = 3;
  localparam int BIST_CYCLES     = 10252;
  localparam int BIST_TOLERANCE  = 0;

  // case files
  localparam int CONFIG_MAX    = 1024;
  localparam int STIMULUS_MAX  = 65536;
  localparam int EXPECTED_MAX  = 16384;
  localparam int SLOT_MAX      = 16;

  // AHB results
  localparam int AHB_OKAY    = 0;
  localparam int AHB_ERROR   = 1;
  localparam int AHB_ABORTED = 2;
  localparam int AHB_WAIT_LIMIT = 400;

  // clocks
  real period_ns = 9.615;
  logic core_clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 9.615;
    forever #(period_ns * 0.5 * 1ns) core_clk = ~core_clk;
  end

  // The odd offset keeps hclk edges from lining up with core_clk edges.
  initial begin
    #3.7ns;
    forever #10ns hclk = ~hclk;
  end

  longint cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  // design under test
  logic        core_rst_n = 1'b0;
  logic        dc_valid = 1'b0;
  logic [1:0]  dc_carrier = '0;
  logic [31:0] dc_data = '0;
  logic        stimulus_slot = 1'b0;
  logic        extra_slot = 1'b0;
  wire         dc_slot = stimulus_slot | extra_slot;
  wire         res_valid;
  wire  [31:0] res_data;
  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire         hready;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  logic        bist_start = 1'b0;
  wire         bist_done;
  wire         bist_fail;

  // single subordinate on the bus
  assign hready = hreadyout;

  // The bench drives inputs after a falling edge and reads outputs before it, so that neither races
  // with the design at the rising edge.
  logic        core_rst_n_seen = 1'b0;
  logic        res_valid_seen = 1'b0;
  logic [31:0] res_data_seen = '0;
  logic        bist_done_seen = 1'b0;
  logic        bist_fail_seen = 1'b0;
  logic        hreadyout_seen = 1'b1;
  logic        hresp_seen = 1'b0;
  logic [31:0] hrdata_seen = '0;

  always @(negedge core_clk) begin
    core_rst_n_seen <= core_rst_n;
    res_valid_seen <= res_valid;
    res_data_seen <= res_data;
    bist_done_seen <= bist_done;
    bist_fail_seen <= bist_fail;
  end

  always @(negedge hclk) begin
    hreadyout_seen <= hreadyout;
    hresp_seen <= hresp;
    hrdata_seen <= hrdata;
  end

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

  // failures and end of run
  string test_name = "";
  int failures = 0;

  function automatic void finish_run();
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d checks failed", test_name, failures);
    $finish;
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s: %s (core cycle %0d)", test_name, message, cycle);
    if (failures >= 5) finish_run();
  endfunction

  function automatic void note(string message);
    $display("NOTE %s: %s", test_name, message);
  endfunction

  // watchdog
  real watchdog_us = 1000.0;

  initial begin
    #1ns;
    #(watchdog_us * 1us);
    fail($sformatf("watchdog after %0.0f us", watchdog_us));
    finish_run();
  end

  // bench model of the sample port and of strobe acceptance
  bit          checks_on = 1'b0;
  bit          ahb_checks_on = 1'b0;
  int          fill [4];
  int          after_count [4];
  longint      after_cycle [4];
  bit          run_model = 1'b0;
  bit          bist_model = 1'b0;
  int          outstanding = 0;
  longint      strobe_cycle = 0;
  int          slot_count = 0;
  int          slots_done = 0;
  logic [6:0]  shadow_config [4];
  logic [6:0]  active_config [4];
  bit          window_predicted [4];
  int          missed_predicted = 0;
  int          core_resets = 0;
  logic [31:0] last_word = '0;
  bit          bist_started = 1'b0;
  bit          bist_done_model = 1'b0;
  int          release_count = 0;
  bit          core_held = 1'b1;
  logic [31:0] table_shadow [1024];

  // receiver
  bit          in_record = 1'b0;
  int          record_position = 0;
  int          record_length = 0;
  int          record_status = 0;
  int          record_carrier = 0;
  int          next_carrier = 0;
  bit          compare_expected = 1'b0;
  int          expected_position = 0;
  int          words_received = 0;
  int          records_received = 0;
  int          records_cut = 0;
  int          status_count [5];
  longint      last_word_cycle [SLOT_MAX][4];
  int          status_log [SLOT_MAX][4];
  longint      strobe_log [SLOT_MAX];
  int          slack_min = 1 << 30;

  // Bounds of a case hold the required status in bits 35:32 and the largest RMS word in 31:0, a line per carrier.
  logic [35:0] bound_words [4];
  bit          have_bounds = 1'b0;

  // Timing bounds of a case hold the smallest timing word in bits 63:32 and the largest in 31:0, a line per carrier.
  logic [63:0] timing_words [4];
  bit          have_timing = 1'b0;

  function automatic int record_words(int status);
    case (status)
      STATUS_OK:       return 1 + SUMMARY_WORDS + TRACE_WORDS;
      STATUS_DISABLED: return 1;
      default:         return 1 + SUMMARY_WORDS;
    endcase
  endfunction

  // table registers, indexed by word address
  function automatic logic [31:0] table_mask(logic [11:0] address);
    if (address[1:0] != 0) return '0;
    if (address >= ADDR_TSC && address < ADDR_TSC + 12'h20) return 32'h03FF_FFFF;
    if (address >= ADDR_FILTER && address < ADDR_FILTER + 12'h20) return 32'h0000_FFFF;
    if (address >= ADDR_ISI && address < ADDR_ISI + 12'h80 && address[4:2] < 5) return 32'h0000_FFFF;
    if (address >= ADDR_PULSE0 && address <= ADDR_PULSE0 + 12'hE0) return 32'h0000_FFFF;
    if (address >= ADDR_PULSE1 && address <= ADDR_PULSE1 + 12'h60) return 32'h0000_FFFF;
    return '0;
  endfunction

  function automatic void reset_tables();
    for (int word = 0; word < 1024; word++) table_shadow[word] = '0;
    for (int t = 0; t < 8; t++) table_shadow[(ADDR_TSC >> 2) + t] = {6'd0, TSC_DEFAULT[t]};
    for (int i = 0; i < 8; i++) table_shadow[(ADDR_FILTER >> 2) + i] = {16'd0, 16'(FILTER_DEFAULT[i])};
    for (int m = 0; m < 4; m++)
      for (int k = 0; k < 5; k++) table_shadow[(ADDR_ISI >> 2) + 8 * m + k] = {16'd0, 16'(ISI_DEFAULT[k])};
    for (int q = 0; q <= 56; q++) table_shadow[(ADDR_PULSE0 >> 2) + q] = {16'd0, 16'(PULSE0_DEFAULT[q])};
    for (int q = 0; q <= 24; q++) table_shadow[(ADDR_PULSE1 >> 2) + q] = {16'd0, 16'(PULSE1_DEFAULT[q])};
  endfunction

  function automatic void clear_core_model();
    for (int k = 0; k < 4; k++) begin
      fill[k] = 0;
      after_count[k] = 0;
      shadow_config[k] = '0;
      active_config[k] = '0;
    end
    run_model = 1'b0;
    bist_model = 1'b0;
    bist_done_model = 1'b0;
    missed_predicted = 0;
    release_count = 0;
    reset_tables();
    outstanding = 0;
    if (in_record) records_cut++;
    in_record = 1'b0;
  endfunction

  initial clear_core_model();

  always @(negedge core_rst_n) begin
    core_resets++;
    clear_core_model();
  end

  // one accepted strobe
  function automatic void accept_strobe();
    int slot = slot_count % SLOT_MAX;

    strobe_cycle = cycle;
    strobe_log[slot] = cycle;
    for (int k = 0; k < 4; k++) begin
      active_config[k] = shadow_config[k];
      window_predicted[k] = fill[k] >= WINDOW_BEFORE;
      after_count[k] = 0;
      after_cycle[k] = -1;
      last_word_cycle[slot][k] = -1;
      status_log[slot][k] = -1;
    end
    outstanding = 4;
    next_carrier = 0;
    slot_count++;
  endfunction

  // Status the bench can predict for one carrier, -1 where more than one is allowed. Samples that
  // come after the limit give TIMEOUT on every carrier, even when they are in before its turn.
  function automatic int predicted_status(int carrier);
    longint due = strobe_cycle + SAMPLE_TIMEOUT;

    if (!active_config[carrier][0]) return STATUS_DISABLED;
    if (!window_predicted[carrier]) return STATUS_NO_WINDOW;
    if (after_cycle[carrier] < 0 && cycle > due + TIMEOUT_MARGIN) return STATUS_TIMEOUT;
    if (after_cycle[carrier] > due + TIMEOUT_MARGIN) return STATUS_TIMEOUT;
    return -1;
  endfunction

  function automatic bit status_allowed(int carrier, int status);
    int predicted = predicted_status(carrier);
    longint due = strobe_cycle + SAMPLE_TIMEOUT;
    bit on_time = after_cycle[carrier] >= 0 && after_cycle[carrier] < due - TIMEOUT_MARGIN;

    if (predicted >= 0) return status == predicted;
    if (status == STATUS_OK || status == STATUS_NO_SYNC) return 1'b1;
    if (status == STATUS_TIMEOUT) return !on_time;
    return 1'b0;
  endfunction

  function automatic void finish_record();
    int slot = (slot_count - 1) % SLOT_MAX;
    longint latency = cycle - strobe_cycle;
    longint deadline = (record_carrier + 1) * DEADLINE;

    in_record = 1'b0;
    records_received++;
    status_count[record_status]++;
    last_word_cycle[slot][record_carrier] = cycle;
    status_log[slot][record_carrier] = record_status;
    if (latency > deadline)
      fail($sformatf("carrier %0d record ends %0d cycles after the strobe, deadline %0d", record_carrier, latency, deadline));
    if (record_carrier == 0 && record_status == STATUS_TIMEOUT &&
        (latency < SAMPLE_TIMEOUT || latency > SAMPLE_TIMEOUT + TIMEOUT_RECORD))
      fail($sformatf("carrier 0 TIMEOUT record ends %0d cycles after the strobe", latency));
    if (deadline - latency < slack_min) slack_min = int'(deadline - latency);
    outstanding--;
    next_carrier++;
    if (outstanding == 0) slots_done++;
  endfunction

  function automatic void receive_header(logic [31:0] word);
    int carrier = word[23:22];
    int modulation = word[21:20];
    int status = word[19:16];
    int length = word[8:0];

    assert (!in_record)
      else fail($sformatf("header %08x inside a record at word %0d of %0d", word, record_position, record_length));
    in_record = 1'b0;
    if (word[31:24] != HEADER_CODE) fail($sformatf("header code %02x in %08x", word[31:24], word));
    if (word[15:9] != 0) fail($sformatf("header %08x has bits 15:9 set", word));
    if (outstanding == 0) begin
      fail($sformatf("record %08x without an accepted strobe", word));
      return;
    end
    if (carrier != next_carrier) fail($sformatf("record of carrier %0d where carrier %0d is due", carrier, next_carrier));
    if (status > STATUS_DISABLED) begin
      fail($sformatf("unknown status %0d in header %08x", status, word));
      status = STATUS_NO_SYNC;
    end
    if (length != record_words(status))
      fail($sformatf("header %08x gives length %0d for status %0d", word, length, status));
    if (!status_allowed(carrier, status))
      fail($sformatf("carrier %0d status %0d, expected %0d (window %0d, last sample after %0d cycles)",
                     carrier, status, predicted_status(carrier), window_predicted[carrier],
                     after_cycle[carrier] < 0 ? -1 : after_cycle[carrier] - strobe_cycle));
    if (active_config[carrier][0] && modulation != active_config[carrier][2:1])
      fail($sformatf("carrier %0d header modulation %0d, configured %0d", carrier, modulation, active_config[carrier][2:1]));
    if (have_bounds && status != int'(bound_words[carrier][35:32]))
      fail($sformatf("carrier %0d status %0d, bounds.hex requires %0d", carrier, status, bound_words[carrier][35:32]));
    if (have_timing && status != STATUS_OK)
      fail($sformatf("carrier %0d status %0d, timing.hex requires a measured record", carrier, status));

    record_carrier = carrier;
    record_status = status;
    record_length = record_words(status);
    record_position = 1;
    in_record = 1'b1;
    if (record_length == 1) finish_record();
  endfunction

  function automatic void check_bound(logic [31:0] word);
    int rms = word[29:0];
    int largest = bound_words[record_carrier][31:0];

    note($sformatf("carrier %0d RMS word %0d, bound %0d", record_carrier, rms, largest));
    if (rms > largest) fail($sformatf("carrier %0d RMS word %0d above its bound %0d", record_carrier, rms, largest));
  endfunction

  function automatic void check_timing(logic [31:0] word);
    int timing = int'({{2{word[29]}}, word[29:0]});
    int smallest = int'(timing_words[record_carrier][63:32]);
    int largest = int'(timing_words[record_carrier][31:0]);

    note($sformatf("carrier %0d timing word %0d, bounds %0d to %0d", record_carrier, timing, smallest, largest));
    if (timing < smallest || timing > largest)
      fail($sformatf("carrier %0d timing word %0d outside %0d to %0d", record_carrier, timing, smallest, largest));
  endfunction

  function automatic void receive_body(logic [31:0] word);
    logic [1:0] wanted = record_position <= SUMMARY_WORDS ? 2'b10 : 2'b01;

    if (!in_record) begin
      fail($sformatf("word %08x outside a record", word));
      return;
    end
    if (word[31:30] != wanted)
      fail($sformatf("word %0d of carrier %0d record has type %0d", record_position, record_carrier, word[31:30]));
    if (record_status != STATUS_OK && word != 32'h8000_0000)
      fail($sformatf("summary word %08x in a record with status %0d", word, record_status));
    if (have_bounds && record_status == STATUS_OK && record_position == 1) check_bound(word);
    if (have_timing && record_status == STATUS_OK && record_position == 6) check_timing(word);
    record_position++;
    if (record_position == record_length) finish_record();
  endfunction

  // case data
  logic [63:0] config_words [CONFIG_MAX];
  logic [63:0] stimulus_words [STIMULUS_MAX];
  logic [31:0] expected_words [EXPECTED_MAX];
  int config_count = 0;
  int stimulus_count = 0;
  int expected_count = 0;
  bit have_expected = 1'b0;

  // A carrier made late by the bench gets a TIMEOUT record in place of the model's.
  bit replace_record [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int replaced_words = 0;

  function automatic void compare_word(logic [31:0] word);
    logic [31:0] model_header = expected_words[expected_position];

    if (!compare_expected) return;
    if (word[31:30] == 2'b11 && replace_record[word[23:22]]) begin
      if (expected_position < expected_count && model_header[31:30] == 2'b11 && model_header[23:22] == word[23:22])
        expected_position += int'(model_header[8:0]);
      else fail($sformatf("no model record of carrier %0d to replace at word %0d", word[23:22], expected_position));
      replaced_words = word[8:0];
    end
    if (replaced_words > 0) begin
      replaced_words--;
      return;
    end
    if (expected_position >= expected_count)
      fail($sformatf("word %08x beyond the %0d expected words", word, expected_count));
    else if (word !== expected_words[expected_position])
      fail($sformatf("word %0d is %08x, expected %08x", expected_position, word, expected_words[expected_position]));
    expected_position++;
  endfunction

  // sample port, strobes and records at every core_clk edge
  always @(posedge core_clk) begin
    if (checks_on && !core_rst_n) begin
      if (!core_rst_n_seen && res_valid_seen !== 1'b0) fail("res_valid is not low during core reset");
      clear_core_model();
      last_word = '0;
    end
    else if (checks_on) begin
      if ($isunknown({res_valid_seen, bist_done_seen, bist_fail_seen})) fail("res_valid, bist_done or bist_fail unknown");
      if (bist_fail_seen === 1'b1) fail("bist_fail asserted");
      if (!bist_started && bist_done_seen !== 1'b0) fail("bist_done without memory BIST");

      core_held = release_count < (test_mode ? 0 : RELEASE_EDGES);
      if (core_held) release_count++;

      if (dc_valid && !bist_model && !core_held) begin
        if (fill[dc_carrier] < 1024) fill[dc_carrier]++;
        if (slot_count > 0 && after_count[dc_carrier] < SAMPLES_NEEDED) begin
          after_count[dc_carrier]++;
          if (after_count[dc_carrier] == SAMPLES_NEEDED) after_cycle[dc_carrier] = cycle;
        end
      end

      if (dc_slot && !core_held) begin
        if (run_model && !bist_model && outstanding == 0 && !in_record) accept_strobe();
        else if (missed_predicted < 65535) missed_predicted++;
      end

      if (res_valid_seen) begin
        words_received++;
        assert (!$isunknown(res_data_seen)) else fail("res_data unknown");
        compare_word(res_data_seen);
        if (res_data_seen[31:30] == 2'b11) receive_header(res_data_seen);
        else if (res_data_seen[31:30] != 2'b00) receive_body(res_data_seen);
        last_word = res_data_seen;
      end
      else assert (res_data_seen === last_word) else fail($sformatf("res_data changes to %08x between records", res_data_seen));
      assert (res_valid_seen || !in_record)
        else fail($sformatf("gap after word %0d of carrier %0d record", record_position, record_carrier));

      // A record cut by a gap counts as delivered, so the next one is still checked in order.
      if (!res_valid_seen && in_record) begin
        in_record = 1'b0;
        outstanding--;
        next_carrier++;
        if (outstanding == 0) slots_done++;
      end
    end
  end

  // record stream
  assert property (@(posedge core_clk) disable iff (!checks_on || !core_rst_n) res_valid_seen |-> res_data_seen[31:30] != 2'b00)
    else fail($sformatf("word %08x of type 00", res_data_seen));

  // AHB-Lite subordinate protocol
  bit ahb_pending = 1'b0;
  bit ahb_error_first = 1'b0;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ahb_pending <= 1'b0;
      ahb_error_first <= 1'b0;
    end
    else if (ahb_checks_on) begin
      assert (!$isunknown({hreadyout_seen, hresp_seen})) else fail("hreadyout or hresp unknown");
      if (!ahb_pending)
        assert (hreadyout_seen === 1'b1 && hresp_seen === 1'b0) else fail("no zero-wait OKAY outside a transfer");
      if (hresp_seen === 1'b1 && hreadyout_seen === 1'b1)
        assert (ahb_error_first) else fail("ERROR response without its first cycle");
      ahb_error_first <= hresp_seen && !hreadyout_seen;
      ahb_pending <= (ahb_pending && !hreadyout_seen) || (hsel && htrans[1] && hreadyout_seen);
    end
  end

  assert property (@(posedge hclk) disable iff (!hresetn || !ahb_checks_on)
                   (hresp_seen && !hreadyout_seen) |=> (hresp_seen && hreadyout_seen))
    else fail("ERROR response not two cycles long");

  // AHB-Lite manager
  int bus_resets = 0;
  always @(negedge hresetn) bus_resets++;

  function automatic string result_name(int result);
    case (result)
      AHB_OKAY:  return "OKAY";
      AHB_ERROR: return "ERROR";
      default:   return "aborted";
    endcase
  endfunction

  // one single transfer, address phase from the next falling edge
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] write_data, output logic [31:0] read_data, output int result);
    int resets_previous = bus_resets;
    int waits = 0;

    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    while (hreadyout !== 1'b1 && hresetn && waits < AHB_WAIT_LIMIT) begin
      @(negedge hclk);
      waits++;
    end
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write_data;

    while (hreadyout !== 1'b1 && hresetn && waits < AHB_WAIT_LIMIT) begin
      @(negedge hclk);
      waits++;
    end
    read_data = hrdata;
    result = hresp === 1'b1 ? AHB_ERROR : AHB_OKAY;
    @(posedge hclk);

    if (bus_resets != resets_previous || !hresetn) result = AHB_ABORTED;
    else if (waits >= AHB_WAIT_LIMIT) begin
      fail($sformatf("AHB transfer to %03x hangs", address));
      result = AHB_ABORTED;
    end
  endtask

  // bench model of what an accepted write changes
  function automatic void track_write(logic [11:0] address, logic [31:0] data);
    if (address == ADDR_CTRL) run_model = data[0];
    if (address == ADDR_MISSED) missed_predicted = 0;
    if (address >= ADDR_CARRIER && address < ADDR_BURST && address[1:0] == 2'b00)
      shadow_config[address[3:2]] = data[6:0] & CARRIER_MASK[6:0];
    if (table_mask(address) != 0) table_shadow[address[11:2]] = data & table_mask(address);
  endfunction

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, output int result);
    logic [31:0] unused;

    ahb_transfer(1'b1, address, 3'd2, data, unused, result);
    if (result == AHB_OKAY) track_write(address, data);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output int result);
    ahb_transfer(1'b0, address, 3'd2, '0, data, result);
    if (result == AHB_OKAY && $isunknown(data)) fail($sformatf("read of %03x returns unknown bits %08x", address, data));
  endtask

  task automatic write_okay(input logic [11:0] address, input logic [31:0] data);
    int result;

    ahb_write(address, data, result);
    if (result != AHB_OKAY) fail($sformatf("write %03x = %08x got %s", address, data, result_name(result)));
  endtask

  task automatic read_okay(input logic [11:0] address, output logic [31:0] data);
    int result;

    ahb_read(address, data, result);
    if (result != AHB_OKAY) fail($sformatf("read of %03x got %s", address, result_name(result)));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    int result;

    ahb_read(address, data, result);
    if (result != AHB_OKAY) fail($sformatf("read of %03x got %s", address, result_name(result)));
    else if (data !== value) fail($sformatf("read of %03x gives %08x, expected %08x", address, data, value));
  endtask

  task automatic expect_write_error(input logic [11:0] address, input logic [31:0] data, input logic [2:0] size);
    logic [31:0] unused;
    int result;

    ahb_transfer(1'b1, address, size, data, unused, result);
    if (result != AHB_ERROR)
      fail($sformatf("write %03x = %08x size %0d got %s, expected ERROR", address, data, size, result_name(result)));
  endtask

  task automatic expect_read_error(input logic [11:0] address, input logic [2:0] size);
    logic [31:0] unused;
    int result;

    ahb_transfer(1'b0, address, size, '0, unused, result);
    if (result != AHB_ERROR)
      fail($sformatf("read of %03x size %0d got %s, expected ERROR", address, size, result_name(result)));
  endtask

  // Registers answer again once a reset has passed the synchronizers on both sides.
  task automatic wait_registers();
    logic [31:0] data;
    int result = AHB_ERROR;

    for (int attempt = 0; attempt < 40 && result != AHB_OKAY; attempt++) ahb_read(ADDR_ID, data, result);
    if (result != AHB_OKAY) fail("registers do not answer after a reset");
    else if (data !== ID_VALUE) fail($sformatf("ID reads %08x", data));
  endtask

  // sample port drivers
  bit stimulus_done = 1'b0;
  logic [31:0] noise_state = 32'h1D87_2B41;

  function automatic logic [31:0] next_noise();
    logic [15:0] in_phase;
    logic [15:0] quadrature;

    for (int step = 0; step < 32; step++)
      noise_state = {noise_state[30:0], noise_state[31] ^ noise_state[21] ^ noise_state[1] ^ noise_state[0]};
    in_phase = {{4{noise_state[31]}}, noise_state[30:19]};
    quadrature = {{4{noise_state[15]}}, noise_state[14:3]};
    return {in_phase, quadrature};
  endfunction

  task automatic idle_sample_port();
    dc_valid = 1'b0;
    dc_carrier = '0;
    dc_data = '0;
    stimulus_slot = 1'b0;
  endtask

  // cycles added by a run to a carrier's samples after the first strobe, and how many of them it sends
  int carrier_delay [4] = '{0, 0, 0, 0};
  int carrier_limit [4] = '{STIMULUS_MAX, STIMULUS_MAX, STIMULUS_MAX, STIMULUS_MAX};

  function automatic longint place_of(logic [63:0] word, longint offset);
    if (offset > 0 && word[40]) return offset + carrier_delay[word[33:32]];
    return offset;
  endfunction

  task automatic drive_word(input logic [63:0] word);
    dc_valid = word[40];
    stimulus_slot = word[36];
    dc_carrier = word[33:32];
    dc_data = word[31:0];
  endtask

  // Idle gaps before the first strobe are dropped, because only the ring contents matter there.
  task automatic play_stimulus();
    int first = 0;
    longint offset = 0;
    longint span = 0;
    logic [63:0] timeline [];
    bit timeline_used [];
    int sent [4] = '{0, 0, 0, 0};

    stimulus_done = 1'b0;

    // rings filled at one sample per cycle
    while (first < stimulus_count && !stimulus_words[first][36]) begin
      @(negedge core_clk);
      drive_word(stimulus_words[first]);
      first++;
    end

    // timing of the file from the strobe on, with the delays of the run
    for (int index = first; index < stimulus_count; index++) begin
      logic [63:0] word = stimulus_words[index];

      if (index > first) offset += word[63:48] + 1;
      if (place_of(word, offset) > span) span = place_of(word, offset);
    end
    timeline = new[span + 1];
    timeline_used = new[span + 1];
    offset = 0;
    for (int index = first; index < stimulus_count; index++) begin
      logic [63:0] word = stimulus_words[index];
      longint place;

      if (index > first) offset += word[63:48] + 1;
      if (offset > 0 && word[40]) begin
        if (sent[word[33:32]] == carrier_limit[word[33:32]]) continue;
        sent[word[33:32]]++;
      end
      place = place_of(word, offset);
      if (timeline_used[place] && timeline[place][40] && word[40])
        fail($sformatf("delayed sample meets another at %0d cycles after the strobe", place));
      timeline[place] = (timeline_used[place] ? timeline[place] : 64'd0) | {16'd0, word[47:0]};
      timeline_used[place] = 1'b1;
    end

    for (longint place = 0; first < stimulus_count && place <= span; place++) begin
      @(negedge core_clk);
      if (timeline_used[place]) drive_word(timeline[place]);
      else idle_sample_port();
    end
    @(negedge core_clk);
    idle_sample_port();
    stimulus_done = 1'b1;
  endtask

  // noise samples, one per cycle, carriers in turn
  task automatic feed_noise(input int per_carrier);
    for (int sample = 0; sample < per_carrier; sample++)
      for (int carrier = 0; carrier < 4; carrier++) begin
        @(negedge core_clk);
        dc_valid = 1'b1;
        dc_carrier = carrier[1:0];
        dc_data = next_noise();
      end
    @(negedge core_clk);
    idle_sample_port();
  endtask

  // noise at the nominal bus rate until stopped
  bit feeding = 1'b0;
  bit feeder_running = 1'b0;

  task automatic feed_noise_paced();
    int carrier = 0;

    feeder_running = 1'b1;
    while (feeding) begin
      @(negedge core_clk);
      dc_valid = 1'b1;
      dc_carrier = carrier[1:0];
      dc_data = next_noise();
      carrier = (carrier + 1) % 4;
      @(negedge core_clk);
      idle_sample_port();
      repeat (22) @(negedge core_clk);
    end
    feeder_running = 1'b0;
  endtask

  task automatic feed_carrier(input int carrier, input int count);
    repeat (count) begin
      @(negedge core_clk);
      dc_valid = 1'b1;
      dc_carrier = carrier[1:0];
      dc_data = next_noise();
    end
    @(negedge core_clk);
    idle_sample_port();
  endtask

  task automatic feed_carrier_with_strobe(input int carrier);
    @(negedge core_clk);
    dc_valid = 1'b1;
    dc_carrier = carrier[1:0];
    dc_data = next_noise();
    extra_slot = 1'b1;
    @(negedge core_clk);
    idle_sample_port();
    extra_slot = 1'b0;
  endtask

  task automatic pulse_strobe();
    @(negedge core_clk);
    extra_slot = 1'b1;
    @(negedge core_clk);
    extra_slot = 1'b0;
  endtask

  // case files
  function automatic bit file_exists(string path);
    int handle = $fopen(path, "r");

    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder = {"tests/cases/", name, "/"};

    for (int index = 0; index < CONFIG_MAX; index++) config_words[index] = '0;
    for (int index = 0; index < STIMULUS_MAX; index++) stimulus_words[index] = '0;
    for (int index = 0; index < EXPECTED_MAX; index++) expected_words[index] = '0;
    config_count = -1;
    stimulus_count = -1;
    expected_count = 0;
    have_expected = 1'b0;

    if (!file_exists({folder, "config.hex"}) || !file_exists({folder, "stimulus.hex"})) begin
      fail({"case files missing in ", folder});
      finish_run();
    end
    $readmemh({folder, "config.hex"}, config_words);
    $readmemh({folder, "stimulus.hex"}, stimulus_words);
    for (int index = 0; index < CONFIG_MAX && config_count < 0; index++)
      if (config_words[index][63:32] == 32'hFFFF_FFFF) config_count = index;
    for (int index = 0; index < STIMULUS_MAX && stimulus_count < 0; index++)
      if (stimulus_words[index][63:48] == 16'hFFFF) stimulus_count = index;
    if (config_count < 0 || stimulus_count < 0) begin
      fail({"case files without their end word in ", folder});
      finish_run();
    end

    if (file_exists({folder, "expected.hex"})) begin
      $readmemh({folder, "expected.hex"}, expected_words);
      expected_count = -1;
      for (int index = 0; index < EXPECTED_MAX && expected_count < 0; index++)
        if (expected_words[index] == 32'h0) expected_count = index;
      if (expected_count < 0) fail({"expected.hex without its end word in ", folder});
      have_expected = expected_count > 0;
    end
    else note({"no expected records in ", folder});

    have_bounds = 1'b0;
    if (file_exists({folder, "bounds.hex"})) begin
      for (int carrier = 0; carrier < 4; carrier++) bound_words[carrier] = '1;
      $readmemh({folder, "bounds.hex"}, bound_words);
      for (int carrier = 0; carrier < 4; carrier++)
        if (bound_words[carrier][35:32] > STATUS_DISABLED) fail($sformatf("bounds.hex gives no status for carrier %0d", carrier));
      have_bounds = 1'b1;
    end

    have_timing = 1'b0;
    if (file_exists({folder, "timing.hex"})) begin
      for (int carrier = 0; carrier < 4; carrier++) timing_words[carrier] = '1;
      $readmemh({folder, "timing.hex"}, timing_words);
      for (int carrier = 0; carrier < 4; carrier++)
        if (timing_words[carrier] == '1) fail($sformatf("timing.hex gives no bounds for carrier %0d", carrier));
      have_timing = 1'b1;
    end
    note($sformatf("case %s: %0d writes, %0d stimulus words, %0d expected words", name, config_count, stimulus_count, expected_count));
  endtask

  task automatic apply_config();
    for (int index = 0; index < config_count; index++) begin
      logic [31:0] address = config_words[index][63:32];
      logic [31:0] data = config_words[index][31:0];
      int result;

      ahb_write(address[11:0], data, result);
      if (result != AHB_OKAY)
        fail($sformatf("configuration write %03x = %08x got %s", address, data, result_name(result)));
    end
  endtask

  // checks after a slot and at the end of a case
  int burst_cycles_max = 0;
  int slots_read = 0;

  // +burst_limit=N fails a slot whose BURST_CYCLES reads more than N on any carrier (runs at the nominal rate)
  int burst_limit = 0;

  task automatic check_burst_cycles(input int slot);
    int index = slot % SLOT_MAX;
    logic [31:0] value [4];

    for (int carrier = 0; carrier < 4; carrier++) read_okay(ADDR_BURST + 12'(4 * carrier), value[carrier]);
    if (slot_count != slot + 1) begin
      note($sformatf("slot %0d figures overwritten before they were read", slot));
      return;
    end

    for (int carrier = 0; carrier < 4; carrier++) begin
      longint latency = last_word_cycle[index][carrier] - strobe_log[index];
      int cycles = value[carrier][12:0];

      if (value[carrier][31:13] != 0) fail($sformatf("BURST_CYCLES[%0d] reads %08x", carrier, value[carrier]));
      if (burst_limit > 0 && cycles > burst_limit)
        fail($sformatf("BURST_CYCLES[%0d] = %0d in slot %0d, over %0d", carrier, cycles, slot, burst_limit));
      if (cycles > latency + 2)
        fail($sformatf("BURST_CYCLES[%0d] = %0d, longer than the %0d cycles since the strobe", carrier, cycles, latency));
      if (status_log[index][carrier] == STATUS_OK) begin
        if (cycles < record_words(STATUS_OK))
          fail($sformatf("BURST_CYCLES[%0d] = %0d for a measured burst", carrier, cycles));
        if (carrier > 0 && cycles + 2 < last_word_cycle[index][carrier] - last_word_cycle[index][carrier - 1])
          fail($sformatf("BURST_CYCLES[%0d] = %0d, shorter than the gap to the previous record", carrier, cycles));
      end
      if (cycles > burst_cycles_max) burst_cycles_max = cycles;
    end
    note($sformatf("slot %0d burst cycles %0d %0d %0d %0d, last words %0d %0d %0d %0d", slot,
                   value[0][12:0], value[1][12:0], value[2][12:0], value[3][12:0],
                   last_word_cycle[index][0] - strobe_log[index], last_word_cycle[index][1] - strobe_log[index],
                   last_word_cycle[index][2] - strobe_log[index], last_word_cycle[index][3] - strobe_log[index]));
  endtask

  // records of the last accepted strobe
  task automatic wait_records();
    while (outstanding > 0) begin
      @(posedge core_clk);
      if (cycle > strobe_cycle + 4 * DEADLINE + 100) begin
        fail($sformatf("%0d records missing after the strobe at cycle %0d", outstanding, strobe_cycle));
        outstanding = 0;
      end
    end
  endtask

  task automatic read_slot_figures();
    forever begin
      if (slots_read < slots_done) begin
        check_burst_cycles(slots_read);
        slots_read++;
      end
      else if (stimulus_done && outstanding == 0) break;
      else if (outstanding > 0 && cycle > strobe_cycle + 4 * DEADLINE + 100) begin
        fail($sformatf("%0d records missing after the strobe at cycle %0d", outstanding, strobe_cycle));
        outstanding = 0;
      end
      else @(posedge hclk);
    end
  endtask

  task automatic check_quiet(input int cycles);
    int words_before = words_received;

    repeat (cycles) @(posedge core_clk);
    if (words_received != words_before) fail("record words after the last record");
  endtask

  // every table word, so that a write to one register is seen if it reaches another
  task automatic check_tables();
    for (int word = 0; word < 1024; word++) begin
      logic [11:0] address = 12'(4 * word);

      if (table_mask(address) != 0) expect_read(address, table_shadow[word]);
    end
  endtask

  task automatic check_end_registers();
    logic [3:0] window_bits;

    expect_read(ADDR_STATUS, {29'd0, bist_done_model, 2'b00});
    expect_read(ADDR_MISSED, missed_predicted);
    for (int carrier = 0; carrier < 4; carrier++) begin
      window_bits[carrier] = window_predicted[carrier];
      expect_read(ADDR_CARRIER + 12'(4 * carrier), {25'd0, shadow_config[carrier]});
    end
    if (slot_count > 0) expect_read(ADDR_WINDOW, {28'd0, window_bits});
    check_tables();
    if (compare_expected && expected_position != expected_count)
      fail($sformatf("%0d record words received, %0d expected", expected_position, expected_count));
  endtask

  // runs
  task automatic reset_block();
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (3) @(posedge core_clk);
    checks_on = 1'b1;
    repeat (3) @(posedge hclk);
    ahb_checks_on = 1'b1;
    #1.3ns;
    hresetn = 1'b1;
    @(posedge core_clk);
    #2.1ns;
    core_rst_n = 1'b1;
    repeat (2) @(posedge hclk);
    wait_registers();
  endtask

  task automatic configure_noise_carriers();
    for (int carrier = 0; carrier < 4; carrier++)
      write_okay(ADDR_CARRIER + 12'(4 * carrier), 32'h1 | (32'(carrier) << 4));
    write_okay(ADDR_CTRL, 32'h1);
  endtask

  // cycles from the first strobe of the case to a carrier's nth sample after it
  function automatic longint sample_offset(int carrier, int number);
    longint offset = -1;
    int count = 0;

    for (int index = 0; index < stimulus_count; index++) begin
      logic [63:0] word = stimulus_words[index];

      if (offset >= 0) offset += word[63:48] + 1;
      else if (word[36]) offset = 0;
      if (offset > 0 && word[40] && word[33:32] == carrier) count++;
      if (count == number) return offset;
    end
    fail($sformatf("case has no sample %0d of carrier %0d after the strobe", number, carrier));
    return 0;
  endfunction

  // one of the cases from the model
  task automatic case_run(input string name);
    load_case(name);

    // Every burst of deadline_candidate comes at the nominal rate, so its BURST_CYCLES are held to the deadline.
    if (name == "deadline_candidate") burst_limit = DEADLINE;

    // Carrier 2 of the stall case is made late by 20 cycles, and carrier 3 sends only the samples it
    // needs, the last 20 cycles early.
    if (name == "stall") begin
      carrier_delay[2] = int'(SAMPLE_TIMEOUT + 20 - sample_offset(2, SAMPLES_NEEDED));
      carrier_delay[3] = int'(SAMPLE_TIMEOUT - 20 - sample_offset(3, SAMPLES_NEEDED));
      carrier_limit[3] = SAMPLES_NEEDED;
      replace_record[2] = 1'b1;
      note($sformatf("carriers 2 and 3 delayed by %0d and %0d cycles", carrier_delay[2], carrier_delay[3]));
    end

    apply_config();
    compare_expected = have_expected;
    fork
      play_stimulus();
      read_slot_figures();
    join
    check_quiet(200);
    check_end_registers();
    if (slot_count == 0) fail("no strobe accepted");
    if (name == "stall" && (status_log[0][0] != STATUS_TIMEOUT || status_log[0][1] != STATUS_OK ||
                            status_log[0][2] != STATUS_TIMEOUT || status_log[0][3] != STATUS_OK))
      fail($sformatf("stall statuses %0d %0d %0d %0d, expected TIMEOUT, OK, TIMEOUT, OK",
                     status_log[0][0], status_log[0][1], status_log[0][2], status_log[0][3]));
    note($sformatf("%0d records (%0d OK, %0d NO_WINDOW, %0d TIMEOUT, %0d NO_SYNC, %0d DISABLED), %0d missed strobes",
                   records_received, status_count[0], status_count[1], status_count[2], status_count[3],
                   status_count[4], missed_predicted));
    if (name == "workload" || name == "deadline_candidate") begin
      $display("FIGURE burst_cycles %0d", burst_cycles_max);
      $display("FIGURE deadline_slack_cycles %0d", slack_min);
    end
  endtask

  // A second case follows the first once RUN is clear, because its configuration may write tables.
  task automatic next_case_run(input string name);
    write_okay(ADDR_CTRL, 32'h0);
    expect_read(ADDR_STATUS, 32'h0);
    expected_position = 0;
    slack_min = 1 << 30;
    burst_cycles_max = 0;
    case_run(name);
  endtask

  // core reset in the middle of a record, with samples flowing
  task automatic core_reset_run();
    logic [31:0] data;
    int result;
    int records_before;

    configure_noise_carriers();
    feed_noise(700);
    pulse_strobe();
    feeding = 1'b1;
    fork
      feed_noise_paced();
    join_none
    wait (slot_count == 1);
    fork
      begin
        wait ((in_record && record_carrier == 1 && record_position >= 3) || outstanding == 0);
      end
      begin
        repeat (3 * DEADLINE) @(posedge core_clk);
      end
    join_any
    if (!(in_record && record_carrier == 1)) begin
      fail("no record of carrier 1 in progress to reset");
      finish_run();
    end

    // reset, then samples and a strobe that must be ignored
    @(negedge core_clk);
    #1.7ns;
    core_rst_n = 1'b0;
    feeding = 1'b0;
    wait (!feeder_running);
    fork
      begin
        feed_noise(600);
        pulse_strobe();
      end
      begin
        @(posedge hclk);
        ahb_read(ADDR_CTRL, data, result);
        if (result != AHB_ERROR) fail($sformatf("read of CTRL during core reset got %s", result_name(result)));
        ahb_write(ADDR_CARRIER, 32'h13, result);
        if (result != AHB_ERROR) fail($sformatf("write of CARRIER_CFG[0] during core reset got %s", result_name(result)));
        ahb_read(ADDR_ID, data, result);
        if (result == AHB_OKAY && data !== ID_VALUE) fail($sformatf("ID reads %08x during core reset", data));
      end
    join
    if (records_cut != 1) fail($sformatf("%0d records cut by the reset", records_cut));
    records_before = records_received;

    // access in the first hclk cycle after the reset
    @(posedge hclk);
    #0.5ns;
    core_rst_n = 1'b1;
    ahb_write(ADDR_CARRIER, 32'h25, result);
    if (result == AHB_OKAY) expect_read(ADDR_CARRIER, 32'h25);
    else if (result == AHB_ERROR) begin
      wait_registers();
      expect_read(ADDR_CARRIER, 32'h0);
    end
    else fail("write after core reset aborted");
    wait_registers();
    expect_read(ADDR_CTRL, 32'h0);
    expect_read(ADDR_CARRIER + 12'h4, 32'h0);
    expect_read(ADDR_MISSED, 32'h0);
    expect_read(ADDR_STATUS, 32'h0);

    // rings were emptied, so the next strobe finds no window
    configure_noise_carriers();
    feed_noise(100);
    pulse_strobe();
    feed_noise(30);
    wait_records();
    check_quiet(200);
    if (records_received - records_before != 4) fail($sformatf("%0d records after the reset", records_received - records_before));
    if (status_count[STATUS_NO_WINDOW] != 4) fail($sformatf("%0d NO_WINDOW records after the reset", status_count[STATUS_NO_WINDOW]));
    expect_read(ADDR_WINDOW, 32'h0);

    // A strobe in the cycle of the last record word still falls in the slot, and one a cycle later is
    // accepted.
    pulse_strobe();
    strobe_at_last_word(0);
    check_quiet(300);
    if (missed_predicted != 1) fail("strobe with the last record word not taken as ignored");
    pulse_strobe();
    strobe_at_last_word(1);
    wait_records();
    if (slot_count != 5) fail($sformatf("%0d strobes accepted, 5 expected", slot_count));
    check_quiet(200);
    expect_read(ADDR_MISSED, 32'h1);

    // window edge: the sample that comes with the strobe is the 665th of carrier 0
    feed_carrier(0, WINDOW_BEFORE - 1 - fill[0]);
    feed_carrier(1, WINDOW_BEFORE - 1 - fill[1]);
    feed_carrier(2, WINDOW_BEFORE - fill[2]);
    feed_carrier_with_strobe(0);
    feed_noise(30);
    wait_records();
    check_quiet(200);
    expect_read(ADDR_WINDOW, 32'h5);

    // carrier 2 gets no samples after the strobe and times out in its turn
    feed_noise(700);
    pulse_strobe();
    for (int sample = 0; sample < 30; sample++)
      for (int carrier = 0; carrier < 4; carrier++)
        if (carrier != 2) feed_carrier(carrier, 1);
    wait_records();
    check_quiet(200);
    if (status_log[(slot_count - 1) % SLOT_MAX][2] != STATUS_TIMEOUT) fail("carrier 2 without samples did not time out");
    note($sformatf("%0d records before the reset, one cut, %0d after it (%0d OK, %0d NO_WINDOW, %0d TIMEOUT, %0d NO_SYNC in all)",
                   records_before, records_received - records_before, status_count[STATUS_OK],
                   status_count[STATUS_NO_WINDOW], status_count[STATUS_TIMEOUT], status_count[STATUS_NO_SYNC]));

    // Samples in the release cycle and the next are lost, so only carriers 2 and 3 reach 665.
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b1;
    drive_word({23'd0, 1'b1, 8'd0, 32'h0100_0100});
    @(negedge core_clk);
    drive_word({23'd0, 1'b1, 8'd1, 32'h0200_0200});
    @(negedge core_clk);
    drive_word({23'd0, 1'b1, 8'd2, 32'h0300_0300});
    feed_noise(WINDOW_BEFORE - 1);
    feed_carrier(3, 1);
    wait_registers();
    configure_noise_carriers();
    pulse_strobe();
    feed_noise(30);
    wait_records();
    check_quiet(200);
    expect_read(ADDR_WINDOW, 32'hC);

    // Test mode bypasses the synchronizer, so the same release keeps every sample and all four
    // carriers reach 665.
    test_mode = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b1;
    drive_word({23'd0, 1'b1, 8'd0, 32'h0100_0100});
    @(negedge core_clk);
    drive_word({23'd0, 1'b1, 8'd1, 32'h0200_0200});
    feed_noise(WINDOW_BEFORE - 1);
    feed_carrier(2, 1);
    feed_carrier(3, 1);
    wait_registers();
    configure_noise_carriers();
    pulse_strobe();
    feed_noise(30);
    wait_records();
    check_quiet(200);
    expect_read(ADDR_WINDOW, 32'hF);
    test_mode = 1'b0;
    check_end_registers();
  endtask

  // The receiver has taken the last but one word at the falling edge, so the strobe set there shares
  // its cycle with the last word.
  task automatic strobe_at_last_word(input int delay);
    do @(negedge core_clk);
    while (!(in_record && record_carrier == 3 && record_position == record_length - 1));
    repeat (delay) @(negedge core_clk);
    extra_slot = 1'b1;
    @(negedge core_clk);
    extra_slot = 1'b0;
    @(posedge core_clk);
  endtask

  // bus reset during a read and during a write, with records flowing
  task automatic bus_reset_run();
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] first_value;
    int result;

    load_case("gmsk_perfect");
    apply_config();
    compare_expected = have_expected;
    fork
      play_stimulus();
    join_none
    wait (slot_count == 1 && in_record);

    // read caught by the reset
    fork
      ahb_read(ADDR_STATUS, data, result);
      begin
        wait (hsel);
        @(posedge hclk);
        #5.3ns;
        hresetn = 1'b0;
      end
    join
    if (result != AHB_ABORTED) fail("read across the bus reset completed");
    idle_bus();
    repeat (3) @(posedge hclk);
    #0.5ns;
    hresetn = 1'b1;

    // The core stays up, so a read in the first hclk cycle after the reset is performed.
    ahb_read(ADDR_CARRIER + 12'hC, data, result);
    if (result != AHB_OKAY) fail($sformatf("read in the first cycle after the bus reset got %s", result_name(result)));
    else if (data !== {25'd0, shadow_config[3]})
      fail($sformatf("read in the first cycle after the bus reset gives %08x", data));
    wait_registers();
    expect_read(ADDR_CARRIER + 12'hC, {25'd0, shadow_config[3]});

    wait (stimulus_done);
    wait_records();

    // write caught by the reset, then a write in the first cycle after it
    previous = {25'd0, shadow_config[3]};
    fork
      ahb_write(ADDR_CARRIER + 12'hC, previous ^ 32'h70, result);
      begin
        wait (hsel);
        @(posedge hclk);
        @(posedge hclk);
        #7.9ns;
        hresetn = 1'b0;
      end
    join
    idle_bus();
    repeat (2) @(posedge hclk);
    #0.5ns;
    hresetn = 1'b1;
    first_value = {25'd0, shadow_config[2]} ^ 32'h40;
    ahb_write(ADDR_CARRIER + 12'h8, first_value, result);
    wait_registers();

    read_okay(ADDR_CARRIER + 12'hC, data);
    if (data !== previous && data !== (previous ^ 32'h70))
      fail($sformatf("CARRIER_CFG[3] reads %08x after a write caught by the bus reset", data));
    shadow_config[3] = data[6:0];
    read_okay(ADDR_CARRIER + 12'h8, data);
    if (result != AHB_OKAY) fail($sformatf("write in the first cycle after the bus reset got %s", result_name(result)));
    if (data !== first_value)
      fail($sformatf("write in the first cycle after the bus reset left %08x", data));
    shadow_config[2] = data[6:0];

    check_quiet(200);
    check_end_registers();
  endtask

  task automatic idle_bus();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
  endtask

  // core resets of 2 ns and 30 ns across writes and reads at several phases
  task automatic ahb_race_run();
    int widths [2] = '{2, 30};
    logic [31:0] data;
    int result;
    int landed = 0;
    int refused = 0;

    for (int width = 0; width < 2; width++)
      for (int phase = 0; phase < 18; phase++)
        for (int write = 0; write < 2; write++) begin
          logic [11:0] address = ADDR_CARRIER + 12'h8;
          logic [31:0] value = 32'h63;
          real delay_ns;

          delay_ns = 1.3 + 11.0 * phase;

          wait_registers();
          if (!write) write_okay(address, 32'h55);
          fork
            begin
              if (write) ahb_write(address, value, result);
              else ahb_read(address, data, result);
            end
            begin
              #(delay_ns * 1ns);
              core_rst_n = 1'b0;
              #(widths[width] * 1ns);
              core_rst_n = 1'b1;
            end
          join

          if (result == AHB_ABORTED) fail("transfer aborted by a core reset");
          if (result == AHB_ERROR) refused++;
          if (!write) begin
            if (result == AHB_OKAY && data !== 32'h55)
              fail($sformatf("read across a %0d ns reset at %0.1f ns gives %08x", widths[width], delay_ns, data));
            continue;
          end

          // A write caught by a core reset leaves the register at its reset value on either side of it.
          wait_registers();
          read_okay(address, data);
          if (data !== 32'h0)
            fail($sformatf("write across a %0d ns reset at %0.1f ns left %08x (%s)", widths[width], delay_ns, data,
                           result_name(result)));
          if (result == AHB_OKAY) landed++;
        end
    note($sformatf("%0d of 36 writes got OKAY, %0d of 72 transfers got ERROR", landed, refused));
    wait_registers();
    expect_read(ADDR_CTRL, 32'h0);
  endtask

  task automatic check_read_only(input logic [11:0] address, input logic [31:0] value);
    expect_write_error(address, ~value, 3'd2);
    expect_read(address, value);
  endtask

  // register map, access rules and table protection
  task automatic registers_run();
    logic [31:0] data;
    logic [31:0] saved;
    logic [11:0] unmapped [10] = '{12'h018, 12'h01C, 12'h060, 12'h0A0, 12'h114, 12'h180,
                                   12'h3FC, 12'h4E4, 12'h564, 12'hFFC};
    logic [11:0] tables [5] = '{ADDR_TSC + 12'h1C, ADDR_FILTER + 12'h0C, ADDR_ISI + 12'h30,
                                ADDR_PULSE0 + 12'hE0, ADDR_PULSE1 + 12'h60};
    logic [31:0] table_masks [5] = '{32'h03FF_FFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF};
    logic [31:0] table_saved [5];
    logic [11:0] filter_address = ADDR_FILTER + 12'h8;
    logic [31:0] filter_value;
    bit strobes_held;
    longint write_start;
    longint strobes_end;

    // reset values
    expect_read(ADDR_ID, ID_VALUE);
    expect_read(ADDR_CTRL, 32'h0);
    expect_read(ADDR_STATUS, 32'h0);
    expect_read(ADDR_MISSED, 32'h0);
    expect_read(ADDR_BIST_MAP, 32'h0);
    expect_read(ADDR_WINDOW, 32'h0);
    for (int k = 0; k < 4; k++) begin
      expect_read(ADDR_CARRIER + 12'(4 * k), 32'h0);
      expect_read(ADDR_BURST + 12'(4 * k), 32'h0);
    end
    for (int t = 0; t < 8; t++) expect_read(ADDR_TSC + 12'(4 * t), {6'd0, TSC_DEFAULT[t]});
    for (int i = 0; i < 8; i++) expect_read(ADDR_FILTER + 12'(4 * i), {16'd0, 16'(FILTER_DEFAULT[i])});
    for (int m = 0; m < 4; m++)
      for (int k = 0; k < 5; k++) expect_read(ADDR_ISI + 12'(32 * m + 4 * k), {16'd0, 16'(ISI_DEFAULT[k])});
    for (int q = 0; q <= 56; q++) expect_read(ADDR_PULSE0 + 12'(4 * q), {16'd0, 16'(PULSE0_DEFAULT[q])});
    for (int q = 0; q <= 24; q++) expect_read(ADDR_PULSE1 + 12'(4 * q), {16'd0, 16'(PULSE1_DEFAULT[q])});

    // read and write of every RW register
    write_okay(ADDR_CTRL, 32'hFFFF_FFFF);
    expect_read(ADDR_CTRL, 32'h1);
    write_okay(ADDR_CTRL, 32'hFFFF_FFFE);
    expect_read(ADDR_CTRL, 32'h0);
    for (int k = 0; k < 4; k++) write_okay(ADDR_CARRIER + 12'(4 * k), 32'hFFFF_FF00 | 32'(8'h11 * (k + 1)));
    for (int k = 0; k < 4; k++) expect_read(ADDR_CARRIER + 12'(4 * k), (32'h11 * (k + 1)) & CARRIER_MASK);
    for (int k = 0; k < 4; k++) write_okay(ADDR_CARRIER + 12'(4 * k), 32'hFFFF_FFFF);
    for (int k = 0; k < 4; k++) expect_read(ADDR_CARRIER + 12'(4 * k), CARRIER_MASK);
    for (int k = 0; k < 4; k++) write_okay(ADDR_CARRIER + 12'(4 * k), 32'h0);
    write_okay(ADDR_MISSED, 32'hFFFF_FFFF);
    expect_read(ADDR_MISSED, 32'h0);
    check_tables();

    // unmapped addresses, read-only registers and sizes
    foreach (unmapped[index]) begin
      expect_read_error(unmapped[index], 3'd2);
      expect_write_error(unmapped[index], 32'h1, 3'd2);
    end
    check_read_only(ADDR_ID, ID_VALUE);
    check_read_only(ADDR_STATUS, 32'h0);
    check_read_only(ADDR_BIST_MAP, 32'h0);
    check_read_only(ADDR_WINDOW, 32'h0);
    for (int k = 0; k < 4; k++) check_read_only(ADDR_BURST + 12'(4 * k), 32'h0);
    write_okay(ADDR_CARRIER + 12'h4, 32'h35);
    expect_write_error(ADDR_CARRIER + 12'h4, 32'h0, 3'd0);
    expect_write_error(ADDR_CARRIER + 12'h5, 32'h0, 3'd0);
    expect_write_error(ADDR_CARRIER + 12'h4, 32'h0, 3'd1);
    expect_write_error(ADDR_CARRIER + 12'h6, 32'h0, 3'd1);
    expect_write_error(ADDR_CARRIER + 12'h4, 32'h0, 3'd3);
    expect_write_error(ADDR_CARRIER + 12'h6, 32'h0, 3'd2);
    expect_read_error(ADDR_CARRIER + 12'h4, 3'd0);
    expect_read_error(ADDR_CARRIER + 12'h4, 3'd1);
    expect_read_error(ADDR_ID + 12'h1, 3'd2);
    expect_read(ADDR_CARRIER + 12'h4, 32'h35);
    write_okay(ADDR_CARRIER + 12'h4, 32'h0);

    // IDLE and BUSY transfers, checked by the protocol monitor, and they change nothing
    @(negedge hclk);
    hsel = 1'b1;
    haddr = ADDR_CTRL;
    hwrite = 1'b1;
    hwdata = 32'h1;
    htrans = 2'b00;
    repeat (3) @(negedge hclk);
    htrans = 2'b01;
    repeat (3) @(negedge hclk);
    idle_bus();
    @(negedge hclk);
    expect_read(ADDR_CTRL, 32'h0);

    // transfers to another subordinate, with hsel low, are not taken
    @(negedge hclk);
    haddr = ADDR_CTRL;
    hwrite = 1'b1;
    hwdata = 32'h1;
    htrans = 2'b10;
    repeat (4) @(negedge hclk);
    idle_bus();
    @(negedge hclk);
    expect_read(ADDR_CTRL, 32'h0);

    // table writes while idle take effect
    foreach (tables[index]) begin
      read_okay(tables[index], table_saved[index]);
      write_okay(tables[index], ~table_saved[index]);
      expect_read(tables[index], ~table_saved[index] & table_masks[index]);
    end
    foreach (tables[index]) begin
      write_okay(tables[index], table_saved[index]);
      expect_read(tables[index], table_saved[index]);
    end

    // table writes with RUN set or while busy are refused
    load_case("gmsk_perfect");
    apply_config();
    compare_expected = have_expected;
    read_okay(filter_address, filter_value);
    if (run_model) expect_write_error(filter_address, filter_value ^ 32'h0101, 3'd2);
    else fail("case configuration leaves RUN clear");
    fork
      play_stimulus();
    join_none
    wait (slot_count == 1);

    // a strobe while busy is ignored and moves nothing; RUN cleared lets the slot finish
    repeat (40) @(posedge core_clk);
    pulse_strobe();
    for (int k = 1; k < 4; k++) write_okay(ADDR_CARRIER + 12'(4 * k), {25'd0, shadow_config[k]} ^ 32'h17);
    write_okay(ADDR_CTRL, 32'h0);
    expect_read(ADDR_STATUS, 32'h1);
    expect_write_error(filter_address, filter_value ^ 32'h0101, 3'd2);
    expect_write_error(ADDR_TSC, 32'h0, 3'd2);
    expect_read(filter_address, filter_value);
    wait (stimulus_done);
    wait_records();
    check_quiet(200);
    expect_read(ADDR_STATUS, 32'h0);
    expect_read(ADDR_MISSED, 32'h1);

    // with RUN clear the next strobe is ignored as well
    pulse_strobe();
    check_quiet(200);
    expect_read(ADDR_MISSED, 32'h2);
    if (missed_predicted != 2) fail($sformatf("bench expected %0d missed strobes", missed_predicted));
    write_okay(ADDR_MISSED, 32'h0);
    expect_read(ADDR_MISSED, 32'h0);
    write_okay(filter_address, filter_value ^ 32'h0101);
    expect_read(filter_address, (filter_value ^ 32'h0101) & 32'hFFFF);
    write_okay(filter_address, filter_value);

    // A MISSED write meets ignored strobes in every cycle, so the count restarts near 1.
    strobes_held = 1'b1;
    fork
      begin
        @(negedge core_clk);
        extra_slot = 1'b1;
        wait (!strobes_held);
        @(negedge core_clk);
        extra_slot = 1'b0;
      end
      begin
        repeat (300) @(posedge core_clk);
        write_start = cycle;
        write_okay(ADDR_MISSED, 32'h0);
        repeat (8) @(posedge core_clk);
        strobes_held = 1'b0;
        strobes_end = cycle;
      end
    join
    read_okay(ADDR_MISSED, data);
    if (data == 0 || data > strobes_end - write_start + 2)
      fail($sformatf("MISSED reads %0d after a clear among %0d strobes", data, strobes_end - write_start));
    missed_predicted = data;

    // MISSED saturates at 65,535 and holds there
    @(negedge core_clk);
    extra_slot = 1'b1;
    repeat (65540) @(negedge core_clk);
    extra_slot = 1'b0;
    if (missed_predicted != 65535) fail($sformatf("bench expected %0d missed strobes", missed_predicted));
    expect_read(ADDR_MISSED, 32'hFFFF);
    pulse_strobe();
    expect_read(ADDR_MISSED, 32'hFFFF);

    // every table word gets its own value, so a write that also reaches another word is seen
    for (int word = 0; word < 1024; word++) begin
      logic [11:0] address = 12'(4 * word);

      if (table_mask(address) != 0) write_okay(address, {word[9:0], 6'h2B, ~word[9:0], 6'h15});
    end
    check_end_registers();
  endtask

  // memory BIST run while idle, then refused while busy
  task automatic bist_run();
    logic [31:0] data;
    int records_before;
    int missed_before;
    int waited;
    int edges;
    int done_edge;

    // run while idle; a strobe during it is ignored and counted
    for (int carrier = 0; carrier < 4; carrier++)
      write_okay(ADDR_CARRIER + 12'(4 * carrier), 32'h1 | (32'(carrier) << 4));
    @(negedge core_clk);
    bist_start = 1'b1;
    bist_started = 1'b1;
    fork
      begin
        edges = 0;
        do begin
          @(posedge core_clk);
          edges++;
        end
        while (bist_done_seen !== 1'b1 && edges < 2 * BIST_CYCLES);
      end
    join_none
    repeat (4) @(posedge core_clk);
    bist_start = 1'b0;
    bist_model = 1'b1;
    for (int carrier = 0; carrier < 4; carrier++) fill[carrier] = 0;
    read_okay(ADDR_STATUS, data);
    if (data[1] !== 1'b1 && bist_done_seen !== 1'b1) fail($sformatf("STATUS %08x while memory BIST runs", data));
    write_okay(ADDR_CTRL, 32'h1);
    missed_before = missed_predicted;
    feed_noise(600);
    pulse_strobe();
    check_tables();
    for (int carrier = 0; carrier < 4; carrier++) expect_read(ADDR_CARRIER + 12'(4 * carrier), {25'd0, shadow_config[carrier]});
    read_okay(ADDR_STATUS, data);
    if (data !== 32'h2) fail($sformatf("STATUS %08x late in memory BIST", data));
    waited = 0;
    while (bist_done_seen !== 1'b1 && waited < 200000) begin
      @(posedge core_clk);
      waited++;
    end
    if (bist_done_seen !== 1'b1) fail("no bist_done");
    bist_model = 1'b0;
    bist_done_model = 1'b1;

    // bist_done is seen one edge after it is set
    @(posedge core_clk);
    done_edge = edges - 1;
    note($sformatf("bist_done rises %0d edges after bist_start", done_edge));
    if (done_edge < BIST_SYNC_EDGES + BIST_CYCLES - BIST_TOLERANCE || done_edge > BIST_SYNC_EDGES + BIST_CYCLES + BIST_TOLERANCE)
      fail($sformatf("bist_done rises %0d edges after bist_start, expected %0d", done_edge, BIST_SYNC_EDGES + BIST_CYCLES));
    repeat (3) @(posedge core_clk);
    if (bist_fail_seen !== 1'b0) fail("bist_fail after a clean pass");
    if (missed_predicted != missed_before + 1) fail("the strobe during BIST was not taken as missed");
    expect_read(ADDR_MISSED, missed_predicted);
    expect_read(ADDR_STATUS, 32'h4);
    expect_read(ADDR_BIST_MAP, 32'h0);

    // BIST empties the rings, so the next strobe finds no window
    records_before = records_received;
    feed_noise(100);
    pulse_strobe();
    feed_noise(30);
    wait_records();
    check_quiet(200);
    if (records_received - records_before != 4) fail($sformatf("%0d records after BIST", records_received - records_before));
    if (status_count[STATUS_NO_WINDOW] != 4) fail($sformatf("%0d NO_WINDOW records after BIST", status_count[STATUS_NO_WINDOW]));
    expect_read(ADDR_WINDOW, 32'h0);

    // Records after BIST must equal the model, and a bist_start while busy must leave them and
    // bist_done alone.
    load_case("gmsk_perfect");
    apply_config();
    compare_expected = have_expected;
    fork
      play_stimulus();
    join_none
    wait (slot_count == 2);
    write_okay(ADDR_CTRL, 32'h0);
    bist_start = 1'b1;
    repeat (4) @(posedge core_clk);
    bist_start = 1'b0;
    repeat (20) @(posedge core_clk);
    expect_read(ADDR_STATUS, 32'h5);
    if (bist_done_seen !== 1'b1) fail("bist_done cleared by a bist_start while busy");
    wait (stimulus_done);
    wait_records();
    check_quiet(200);
    check_end_registers();
  endtask

  initial begin
    string next_case;

    if (!$value$plusargs("test=%s", test_name)) test_name = "none";
    void'($value$plusargs("burst_limit=%d", burst_limit));
    case (test_name)
      "workload": watchdog_us = 2500.0;
      "bist", "registers": watchdog_us = 3000.0;
      default:    watchdog_us = 1000.0;
    endcase
    // the five slots of deadline_candidate take 3.8 ms
    if ($value$plusargs("then=%s", next_case) && next_case == "deadline_candidate") watchdog_us += 4000.0;
    for (int status = 0; status < 5; status++) status_count[status] = 0;

    reset_block();
    case (test_name)
      "workload", "gmsk_perfect", "linear_freq", "leakage", "window", "stall", "strobes": case_run(test_name);
      "core_reset": core_reset_run();
      "bus_reset":  bus_reset_run();
      "ahb_race":   ahb_race_run();
      "registers":  registers_run();
      "bist":       bist_run();
      default:      fail({"unknown test ", test_name});
    endcase
    if ($value$plusargs("then=%s", next_case)) next_case_run(next_case);
    finish_run();
  end

endmodule
