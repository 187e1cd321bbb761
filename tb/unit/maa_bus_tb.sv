`timescale 1ns/1ps

// Unit bench for the AHB subordinate, the crossing and the register map
module maa_bus_tb;

  import maa_tables_pkg::*;

  // Clocks and resets
  logic hclk = 1'b0;
  logic core_clk = 1'b0;
  logic hresetn = 1'b1;
  logic core_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic hrst_sync_n;
  logic core_rst_sync_n;

  always #10 hclk = ~hclk;

  // The phase of core_clk against hclk is a plusarg, so the script can run
  // several alignments.
  initial begin
    real phase;
    if (!$value$plusargs("core_phase=%f", phase)) phase = 3.3;
    #(phase);
    forever #4.8075 core_clk = ~core_clk;
  end

  // AHB master side
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  // Crossing
  logic        bus_req;
  logic        bus_write;
  logic [11:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_ack;
  logic        bus_error;
  logic [31:0] bus_rdata;

  // Core-side stand-ins for the sequencer and BIST
  logic              accept = 1'b0;
  logic              busy = 1'b0;
  logic [15:0]       missed_slots = '0;
  logic              missed_bump = 1'b0;
  logic              missed_clear;
  logic [4*13-1:0]   burst_cycles = '0;
  logic [3:0]        window_ok = '0;
  logic              bist_running = 1'b0;
  logic              bist_done = 1'b0;
  logic              bist_fail = 1'b0;
  logic [9:0]        bist_fail_map = '0;

  logic              run;
  logic [3:0]        carrier_enable;
  logic [7:0]        carrier_modulation;
  logic [11:0]       carrier_tsc;
  logic [8*26-1:0]   tsc_table;
  logic [8*16-1:0]   filter_table;
  logic [20*16-1:0]  isi_table;
  logic [57*16-1:0]  pulse_c0_table;
  logic [25*16-1:0]  pulse_c1_table;

  maa_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(core_rst_sync_n)
  );

  maa_reset_sync u_bus_reset_sync (
    .clk       (hclk),
    .rst_n     (hresetn),
    .test_mode (test_mode),
    .rst_sync_n(hrst_sync_n)
  );

  maa_ahb u_ahb (
    .hclk      (hclk),
    .hrst_n    (hrst_sync_n),
    .hresetn   (hresetn),
    .core_rst_n(core_rst_n),
    .test_mode (test_mode),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hreadyout),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .bus_req   (bus_req),
    .bus_write (bus_write),
    .bus_addr  (bus_addr),
    .bus_wdata (bus_wdata),
    .bus_ack   (bus_ack),
    .bus_error (bus_error),
    .bus_rdata (bus_rdata)
  );

  maa_regs u_regs (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .bus_req           (bus_req),
    .bus_write         (bus_write),
    .bus_addr          (bus_addr),
    .bus_wdata         (bus_wdata),
    .bus_ack           (bus_ack),
    .bus_error         (bus_error),
    .bus_rdata         (bus_rdata),
    .accept            (accept),
    .busy              (busy),
    .missed_slots      (missed_slots),
    .missed_clear      (missed_clear),
    .burst_cycles      (burst_cycles),
    .window_ok         (window_ok),
    .bist_running      (bist_running),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_fail_map     (bist_fail_map),
    .run               (run),
    .carrier_enable    (carrier_enable),
    .carrier_modulation(carrier_modulation),
    .carrier_tsc       (carrier_tsc),
    .tsc_table         (tsc_table),
    .filter_table      (filter_table),
    .isi_table         (isi_table),
    .pulse_c0_table    (pulse_c0_table),
    .pulse_c1_table    (pulse_c1_table)
  );

  // Clock gate wrapper
  logic gate_enable = 1'b0;
  logic gate_test = 1'b0;
  logic gated_clk;
  int   gated_edges = 0;

  maa_clock_gate u_clock_gate (
    .clk        (core_clk),
    .enable     (gate_enable),
    .test_enable(gate_test),
    .gated_clk  (gated_clk)
  );

  always @(posedge gated_clk) gated_edges++;

  // Failure count
  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("FAIL %0.1f ns: %s", $realtime, message);
  endtask

  // Sequencer stand-in
  int missed_clear_pulses = 0;
  logic missed_clear_last = 1'b0;

  always @(posedge core_clk) begin
    if (missed_clear) begin
      missed_slots <= '0;
      missed_clear_pulses++;
    end else if (missed_bump) begin
      missed_slots <= missed_slots + 16'd1;
    end
    if (missed_clear && missed_clear_last) fail("missed_clear longer than one cycle");
    missed_clear_last <= missed_clear;
  end

  // Store log
  int          stores [1024];
  realtime     release_time = 1.0e12;
  int          stores_after_release = 0;

  always @(posedge core_clk) begin
    if (u_regs.store === 1'b1) begin
      stores[u_regs.word]++;
      if ($realtime > release_time) stores_after_release++;
    end
  end

  task automatic clear_stores();
    for (int i = 0; i < 1024; i++) stores[i] = 0;
    stores_after_release = 0;
  endtask

  // Register model
  logic        m_run;
  logic [3:0]  m_window;
  logic [3:0]  m_enable;
  logic [7:0]  m_modulation;
  logic [11:0] m_tsc;
  logic [8*26-1:0]  m_tsc_table;
  logic [8*16-1:0]  m_filter;
  logic [20*16-1:0] m_isi;
  logic [57*16-1:0] m_pulse0;
  logic [25*16-1:0] m_pulse1;

  task automatic model_reset();
    m_run        = 1'b0;
    m_window     = '0;
    m_enable     = '0;
    m_modulation = '0;
    m_tsc        = '0;
    m_tsc_table  = TSC_DEFAULT;
    m_filter     = FILTER_DEFAULT;
    m_isi        = ISI_DEFAULT;
    m_pulse0     = PULSE_C0_DEFAULT;
    m_pulse1     = PULSE_C1_DEFAULT;
  endtask

  task automatic model_decode(input logic [11:0] address, output logic mapped, output logic writable,
                              output logic is_table, output logic [31:0] value);
    int w;
    w        = address[11:2];
    mapped   = 1'b1;
    writable = 1'b0;
    is_table = 1'b0;
    value    = '0;
    if (address[1:0] != 2'b00) begin
      mapped = 1'b0;
    end else if (w == 0) begin
      value = 32'h4D41_4101;
    end else if (w == 1) begin
      value[0] = m_run;
      writable = 1'b1;
    end else if (w == 2) begin
      value[3:0] = {bist_fail, bist_done, bist_running, busy};
    end else if (w == 3) begin
      value[15:0] = missed_slots;
      writable    = 1'b1;
    end else if (w == 4) begin
      value[9:0] = bist_fail_map;
    end else if (w == 5) begin
      value[3:0] = m_window;
    end else if (w >= 8 && w < 12) begin
      value[0]   = m_enable[w - 8];
      value[2:1] = m_modulation[2*(w - 8) +: 2];
      value[6:4] = m_tsc[3*(w - 8) +: 3];
      writable   = 1'b1;
    end else if (w >= 12 && w < 16) begin
      value[12:0] = burst_cycles[13*(w - 12) +: 13];
    end else if (w >= 16 && w < 24) begin
      value[25:0] = m_tsc_table[26*(w - 16) +: 26];
      writable    = 1'b1;
      is_table    = 1'b1;
    end else if (w >= 32 && w < 40) begin
      value[15:0] = m_filter[16*(w - 32) +: 16];
      writable    = 1'b1;
      is_table    = 1'b1;
    end else if (w >= 64 && w < 96 && (w % 8) < 5) begin
      value[15:0] = m_isi[16*(5*((w - 64) / 8) + (w % 8)) +: 16];
      writable    = 1'b1;
      is_table    = 1'b1;
    end else if (w >= 256 && w < 313) begin
      value[15:0] = m_pulse0[16*(w - 256) +: 16];
      writable    = 1'b1;
      is_table    = 1'b1;
    end else if (w >= 320 && w < 345) begin
      value[15:0] = m_pulse1[16*(w - 320) +: 16];
      writable    = 1'b1;
      is_table    = 1'b1;
    end else begin
      mapped = 1'b0;
    end
  endtask

  task automatic model_write(input logic [11:0] address, input logic [31:0] data);
    int w;
    w = address[11:2];
    if (w == 1) begin
      m_run = data[0];
    end else if (w >= 8 && w < 12) begin
      m_enable[w - 8]                 = data[0];
      m_modulation[2*(w - 8) +: 2]    = data[2:1];
      m_tsc[3*(w - 8) +: 3]           = data[6:4];
    end else if (w >= 16 && w < 24) begin
      m_tsc_table[26*(w - 16) +: 26]  = data[25:0];
    end else if (w >= 32 && w < 40) begin
      m_filter[16*(w - 32) +: 16]     = data[15:0];
    end else if (w >= 64 && w < 96) begin
      m_isi[16*(5*((w - 64) / 8) + (w % 8)) +: 16] = data[15:0];
    end else if (w >= 256 && w < 313) begin
      m_pulse0[16*(w - 256) +: 16]    = data[15:0];
    end else if (w >= 320 && w < 345) begin
      m_pulse1[16*(w - 320) +: 16]    = data[15:0];
    end
  endtask

  task automatic check_outputs(input string where);
    if (run !== m_run) fail({where, ": run differs from the model"});
    if (carrier_enable !== m_enable) fail({where, ": carrier_enable differs"});
    if (carrier_modulation !== m_modulation) fail({where, ": carrier_modulation differs"});
    if (carrier_tsc !== m_tsc) fail({where, ": carrier_tsc differs"});
    if (tsc_table !== m_tsc_table) fail({where, ": tsc_table differs"});
    if (filter_table !== m_filter) fail({where, ": filter_table differs"});
    if (isi_table !== m_isi) fail({where, ": isi_table differs"});
    if (pulse_c0_table !== m_pulse0) fail({where, ": pulse_c0_table differs"});
    if (pulse_c1_table !== m_pulse1) fail({where, ": pulse_c1_table differs"});
  endtask

  // Transfer queue
  localparam int QUEUE = 64;

  logic        q_write [QUEUE];
  logic [11:0] q_addr  [QUEUE];
  logic [31:0] q_wdata [QUEUE];
  logic [2:0]  q_size  [QUEUE];
  logic [1:0]  q_trans [QUEUE];
  logic        q_done  [QUEUE];
  logic        q_error [QUEUE];
  logic [31:0] q_rdata [QUEUE];
  int          q_count = 0;
  logic        check_model = 1'b1;
  logic        start_now = 1'b0;

  task automatic queue_clear();
    q_count = 0;
  endtask

  task automatic queue_add(input logic write, input logic [11:0] address, input logic [31:0] data,
                           input logic [2:0] size, input logic [1:0] trans);
    q_write[q_count] = write;
    q_addr[q_count]  = address;
    q_wdata[q_count] = data;
    q_size[q_count]  = size;
    q_trans[q_count] = trans;
    q_done[q_count]  = 1'b0;
    q_error[q_count] = 1'bx;
    q_count++;
  endtask

  task automatic drive_idle();
    hsel   = 1'b0;
    htrans = 2'b00;
    haddr  = $urandom;
    hwrite = $urandom;
  endtask

  task automatic drive_address(input int i);
    hsel   = 1'b1;
    htrans = q_trans[i];
    haddr  = q_addr[i];
    hwrite = q_write[i];
    hsize  = q_size[i];
  endtask

  task automatic complete(input int i);
    logic        mapped;
    logic        writable;
    logic        is_table;
    logic [31:0] value;
    logic        expect_error;
    q_done[i]  = 1'b1;
    q_error[i] = hresp;
    q_rdata[i] = hrdata;
    if (hresp !== 1'b0 && hresp !== 1'b1) fail("hresp unknown at completion");
    if (!check_model) return;
    model_decode(q_addr[i], mapped, writable, is_table, value);
    expect_error = (q_size[i] != 3'd2) || !mapped || (q_write[i] && !writable)
                   || (q_write[i] && is_table && (m_run || busy));
    if (hresp !== expect_error) begin
      fail($sformatf("%0s 0x%03h size %0d: response %0b, expected %0b",
                     q_write[i] ? "write" : "read", q_addr[i], q_size[i], hresp, expect_error));
    end else if (!expect_error && !q_write[i] && hrdata !== value) begin
      fail($sformatf("read 0x%03h: 0x%08h, expected 0x%08h", q_addr[i], hrdata, value));
    end
    if (!expect_error && q_write[i]) model_write(q_addr[i], q_wdata[i]);
  endtask

  // Pipelined master: the next address phase is driven during the current
  // data phase and held until hready is high.
  task automatic run_queue();
    int   next;
    int   current;
    logic pending;
    next    = 0;
    current = 0;
    pending = 1'b0;
    if (!start_now) begin
      @(posedge hclk);
      #2;
    end
    start_now = 1'b0;
    drive_address(0);
    while (1) begin
      @(posedge hclk);
      if (hreadyout === 1'b1) begin
        if (pending) complete(current);
        pending = 1'b0;
        if (next < q_count) begin
          if (q_trans[next] == 2'b10 || q_trans[next] == 2'b11) begin
            current = next;
            pending = 1'b1;
          end
          next++;
        end
        #2;
        if (pending) hwdata = q_wdata[current];
        else hwdata = $urandom;
        if (next < q_count) drive_address(next);
        else drive_idle();
        if (!pending && next >= q_count) break;
      end
    end
  endtask

  // Bus protocol monitor
  logic last_ready = 1'b1;
  logic last_resp = 1'b0;
  logic idle_phase = 1'b0;
  int   wait_cycles = 0;

  always @(posedge hclk) begin
    if (hresetn !== 1'b1) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("hreadyout low or hresp high in bus reset");
      idle_phase <= 1'b0;
      wait_cycles = 0;
    end else begin
      if ((^{hreadyout, hresp, hrdata}) === 1'bx) fail($sformatf("unknown on AHB outputs %b %b %h", hreadyout, hresp, hrdata));
      if (last_resp && !last_ready && !(hresp && hreadyout)) fail("ERROR response not two cycles");
      if (hresp && hreadyout && !(last_resp && !last_ready)) fail("ERROR second cycle without first");
      if (idle_phase && !(hreadyout && !hresp)) fail("IDLE or BUSY transfer not zero-wait OKAY");
      idle_phase <= hsel && hreadyout && !htrans[1];
      if (!hreadyout) wait_cycles++;
      else wait_cycles = 0;
      if (wait_cycles == 200) fail("transfer hangs");
    end
    last_ready <= hreadyout;
    last_resp  <= hresp;
  end

  // Common sequences
  task automatic single(input logic write, input logic [11:0] address, input logic [31:0] data);
    queue_clear();
    queue_add(write, address, data, 3'd2, 2'b10);
    run_queue();
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input string where);
    check_model = 1'b0;
    single(1'b0, address, 32'h0);
    check_model = 1'b1;
    if (q_error[0] !== 1'b0) fail($sformatf("%s: read 0x%03h got ERROR", where, address));
    else if (q_rdata[0] !== expected) begin
      fail($sformatf("%s: read 0x%03h gave 0x%08h, expected 0x%08h", where, address, q_rdata[0], expected));
    end
  endtask

  task automatic wait_core_ready();
    int tries;
    tries = 0;
    check_model = 1'b0;
    do begin
      single(1'b0, 12'h000, 32'h0);
      tries++;
    end while (q_error[0] !== 1'b0 && tries < 20);
    check_model = 1'b1;
    if (q_error[0] !== 1'b0) fail("core never became ready");
  endtask

  task automatic pulse_accept(input logic [3:0] value);
    @(posedge core_clk);
    #1;
    accept    = 1'b1;
    window_ok = value;
    @(posedge core_clk);
    #1;
    accept    = 1'b0;
    window_ok = ~value;
    m_window  = value;
  endtask

  // Map of every table word and register address
  int addresses [$];

  task automatic build_address_list();
    for (int w = 0; w < 6; w++) addresses.push_back(4*w);
    for (int w = 8; w < 24; w++) addresses.push_back(4*w);
    for (int w = 32; w < 40; w++) addresses.push_back(4*w);
    for (int m = 0; m < 4; m++) for (int k = 0; k < 5; k++) addresses.push_back('h100 + 32*m + 4*k);
    for (int q = 0; q < 57; q++) addresses.push_back('h400 + 4*q);
    for (int q = 0; q < 25; q++) addresses.push_back('h500 + 4*q);
  endtask

  // Random traffic
  task automatic random_batch(input int count);
    queue_clear();
    for (int i = 0; i < count; i++) begin
      logic [11:0] address;
      logic [2:0]  size;
      logic [1:0]  trans;
      int          pick;
      pick = $urandom_range(0, 9);
      if (pick < 7) address = addresses[$urandom_range(0, addresses.size() - 1)];
      else if (pick < 9) address = $urandom & 12'hffc;
      else address = $urandom;
      size  = ($urandom_range(0, 7) == 0) ? 3'($urandom_range(0, 3)) : 3'd2;
      trans = ($urandom_range(0, 5) == 0) ? 2'($urandom_range(0, 1)) : 2'b10;
      queue_add($urandom, address, $urandom, size, trans);
    end
    run_queue();
  endtask

  // Core reset in the middle of a transfer
  localparam logic [11:0] TARGET = 12'h088;
  localparam logic [11:0] FOLLOW = 12'h094;
  localparam logic [11:0] SENTINEL = 12'h098;

  int most_errors_after_core_reset = 0;
  int outcome_okay = 0;
  int outcome_error = 0;

  task automatic core_reset_case(input logic write, input realtime width, input realtime offset, input logic late);
    logic [31:0] value;
    logic        mapped;
    logic        writable;
    logic        is_table;
    logic [31:0] prior;
    int          errors;
    string       where;
    where = $sformatf("core reset %0.0f ns at +%0.1f ns during a %0s", width, offset, write ? "write" : "read");
    if (late) where = {where, ", flag seen late"};
    value = 32'h0000_5a00 | int'(offset * 3.0);
    if (!write) begin
      single(1'b1, TARGET, value);
    end
    model_decode(TARGET, mapped, writable, is_table, prior);
    clear_stores();
    release_time = 1.0e12;
    check_model  = 1'b0;
    queue_clear();
    queue_add(write, TARGET, value ^ 32'h0000_0f0f, 3'd2, 2'b10);
    fork
      run_queue();
      begin
        #(offset);
        core_rst_n = 1'b0;
        #(width);
        core_rst_n   = 1'b1;
        release_time = $realtime;
      end
      // A metastable first flop that settles to its old value makes the
      // flag reach the state machine one hclk edge later.
      if (late) begin
        #(offset);
        force u_ahb.u_ready_sync.meta = 1'b1;
        @(posedge hclk);
        #1;
        release u_ahb.u_ready_sync.meta;
      end
    join
    model_reset();
    if (q_error[0] === 1'b0) outcome_okay++;
    else outcome_error++;

    // The caught transfer
    if (write && q_error[0] === 1'b0 && stores[TARGET[11:2]] != 1) fail({where, ": OKAY write not stored once"});
    if (!write && q_error[0] === 1'b0 && q_rdata[0] !== prior) fail({where, ": OKAY read with wrong data"});
    if (stores[TARGET[11:2]] > 1) fail({where, ": write stored twice"});

    // First access once the transfer and the reset are over
    errors = 0;
    do begin
      single(1'b1, FOLLOW, 32'h0000_1234 + errors);
      if (q_error[0] === 1'b1) begin
        errors++;
        if (stores[FOLLOW[11:2]] != 0) fail({where, ": ERROR write was stored"});
      end
    end while (q_error[0] !== 1'b0 && errors < 10);
    if (errors > most_errors_after_core_reset) most_errors_after_core_reset = errors;
    if (q_error[0] !== 1'b0) fail({where, ": no OKAY after reset"});
    if (stores[FOLLOW[11:2]] != 1) fail({where, ": follow-up write not stored exactly once"});
    model_write(FOLLOW, 32'h0000_1234 + errors);
    check_model = 1'b1;

    if (stores_after_release != 1) fail({where, ": a store after the reset other than the follow-up"});
    check_read(FOLLOW, 32'h0000_1234 + errors, where);
    check_read(TARGET, {16'h0, FILTER_DEFAULT[16*2 +: 16]}, where);
    check_outputs(where);
  endtask

  // Bus reset in the middle of a transfer
  // The next transfers start on the first hclk edge after the release, a
  // write to FOLLOW or a read, so a handshake word changed under a request
  // that the reset cut off would be seen.
  task automatic bus_reset_case(input logic write, input realtime width, input realtime offset,
                                input logic follow_write);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] sentinel;
    logic [31:0] follow_value;
    logic [31:0] target_value;
    int          other_stores;
    string       where;
    where        = $sformatf("bus reset %0.0f ns at +%0.1f ns during a %0s, then a %0s", width, offset,
                             write ? "write" : "read", follow_write ? "write" : "read");
    old_value    = 32'h0000_3c00 | int'(offset * 5.0);
    new_value    = 32'h0000_c300 | int'(offset * 7.0);
    sentinel     = 32'h0000_7e00 | int'(offset);
    follow_value = 32'h0000_0500 | int'(offset * 3.0);
    single(1'b1, TARGET, old_value);
    single(1'b1, SENTINEL, sentinel);
    single(1'b1, FOLLOW, 32'h0);
    clear_stores();
    check_model = 1'b0;
    queue_clear();
    queue_add(write, TARGET, new_value, 3'd2, 2'b10);
    fork
      begin : master
        run_queue();
      end
      begin
        #(offset);
        hresetn = 1'b0;
        disable master;
        drive_idle();
        #(width);
        hresetn = 1'b1;
      end
    join

    #0.1;
    queue_clear();
    if (follow_write) queue_add(1'b1, FOLLOW, follow_value, 3'd2, 2'b10);
    else queue_add(1'b0, SENTINEL, 32'h0, 3'd2, 2'b10);
    queue_add(1'b0, TARGET, 32'h0, 3'd2, 2'b10);
    queue_add(1'b0, SENTINEL, 32'h0, 3'd2, 2'b10);
    start_now = 1'b1;
    run_queue();

    // A bus reset alone leaves the core up, so nothing after it gets ERROR.
    target_value = (stores[TARGET[11:2]] == 1) ? new_value : old_value;
    if (q_error[0] !== 1'b0 || q_error[1] !== 1'b0 || q_error[2] !== 1'b0) begin
      fail($sformatf("%s: responses %b%b%b after the reset, expected OKAY", where, q_error[0], q_error[1], q_error[2]));
    end
    if (stores[TARGET[11:2]] > (write ? 1 : 0)) fail({where, ": caught write stored more than once"});
    if (follow_write && stores[FOLLOW[11:2]] != 1) fail({where, ": write in the first cycle not stored once"});
    if (!follow_write && q_rdata[0] !== sentinel) fail({where, $sformatf(": first read gave 0x%08h", q_rdata[0])});
    if (q_rdata[1] !== (target_value & 32'hffff)) fail({where, $sformatf(": TARGET reads 0x%08h", q_rdata[1])});
    if (q_rdata[2] !== sentinel) fail({where, $sformatf(": SENTINEL reads 0x%08h", q_rdata[2])});
    other_stores = 0;
    foreach (stores[i]) if (i != TARGET[11:2] && i != FOLLOW[11:2]) other_stores += stores[i];
    if (other_stores != 0) fail({where, ": a store to another address"});

    check_model = 1'b1;
    model_write(TARGET, target_value);
    model_write(SENTINEL, sentinel);
    model_write(FOLLOW, follow_write ? follow_value : 32'h0);
    check_read(FOLLOW, follow_write ? follow_value & 32'hffff : 32'h0, where);
    check_outputs(where);
  endtask

  // Access in the first cycle after a reset on an idle bus
  // Back-to-back transfers from the first hclk cycle after the reset ends.
  // Those that meet the low flag get ERROR, at least the first and at most
  // two, and the rest wait for the core if needed.
  task automatic core_reset_idle(input realtime width);
    string where;
    int    errors;
    where = $sformatf("first access after a %0.0f ns core reset", width);
    @(posedge hclk);
    #3;
    core_rst_n = 1'b0;
    #(width);
    core_rst_n = 1'b1;
    model_reset();
    clear_stores();
    check_model = 1'b0;
    if (width < 14.0) #(14.0 - width);
    else #(34.0 - width);
    queue_clear();
    for (int i = 0; i < 4; i++) queue_add(1'b1, FOLLOW, 32'h0000_0070 + i, 3'd2, 2'b10);
    start_now = 1'b1;
    run_queue();
    errors = 0;
    for (int i = 0; i < 4; i++) if (q_error[i] === 1'b1) errors++;
    if (errors < 1 || errors > 2 || q_error[0] !== 1'b1 || q_error[errors - 1] !== 1'b1 || q_error[errors] !== 1'b0
        || q_error[3] !== 1'b0) begin
      fail($sformatf("%s: responses %b%b%b%b, expected one or two ERROR, then OKAY", where,
                     q_error[0], q_error[1], q_error[2], q_error[3]));
    end
    if (stores[FOLLOW[11:2]] != 4 - errors) fail({where, ": stores differ from OKAY responses"});
    $display("%s: %0d ERROR, then OKAY", where, errors);
    model_write(FOLLOW, 32'h0000_0073);
    check_model = 1'b1;
    check_outputs(where);
  endtask

  // Transfers from the first, second or third hclk edge after the release,
  // with hresetn rising at a chosen point of the hclk cycle. With the core up
  // they are all performed, and with the core in reset all get ERROR.
  task automatic bus_reset_idle(input realtime width, input realtime release_delay, input int first_edge,
                                input logic write, input logic core_down);
    string       where;
    int          stored;
    logic        mapped;
    logic        writable;
    logic        is_table;
    logic [31:0] expected;
    where = $sformatf("%0s from edge %0d after a %0.0f ns bus reset released %0.1f ns after an edge%0s",
                      write ? "writes" : "reads", first_edge, width, release_delay,
                      core_down ? ", core in reset" : "");
    single(1'b1, FOLLOW, 32'h0000_0073);
    clear_stores();
    @(posedge hclk);
    #3;
    hresetn = 1'b0;
    if (core_down) core_rst_n = 1'b0;
    #(width);
    @(posedge hclk);
    #(release_delay);
    hresetn = 1'b1;

    for (int i = 1; i < first_edge; i++) @(posedge hclk);
    #0.2;
    check_model = 1'b0;
    queue_clear();
    for (int i = 0; i < 3; i++) queue_add(write, FOLLOW, 32'h0000_0080 + i, 3'd2, 2'b10);
    start_now = 1'b1;
    run_queue();

    stored = stores[FOLLOW[11:2]];
    if (core_down) begin
      if (q_error[0] !== 1'b1 || q_error[1] !== 1'b1 || q_error[2] !== 1'b1) begin
        fail($sformatf("%s: responses %b%b%b, expected ERROR", where, q_error[0], q_error[1], q_error[2]));
      end
      if (stored != 0) fail({where, ": a write was stored"});
      core_rst_n = 1'b1;
      model_reset();
      wait_core_ready();
    end else begin
      if (q_error[0] !== 1'b0 || q_error[1] !== 1'b0 || q_error[2] !== 1'b0) begin
        fail($sformatf("%s: responses %b%b%b, expected OKAY", where, q_error[0], q_error[1], q_error[2]));
      end
      if (write && stored != 3) fail($sformatf("%s: %0d of 3 writes stored", where, stored));
      if (!write && (q_rdata[0] !== 32'h73 || q_rdata[1] !== 32'h73 || q_rdata[2] !== 32'h73)) begin
        fail({where, ": read data wrong"});
      end
      model_write(FOLLOW, write ? 32'h0000_0082 : 32'h0000_0073);
    end
    check_model = 1'b1;
    model_decode(FOLLOW, mapped, writable, is_table, expected);
    check_read(FOLLOW, expected, where);
    check_outputs(where);
  endtask

  // Scenario
  initial begin
    logic [31:0] value;
    int          edges;
    realtime     widths [2];
    realtime     release_delays [3];
    int          bus_cases;

    model_reset();
    build_address_list();
    widths[0] = 2.0;
    widths[1] = 30.0;
    release_delays[0] = 0.5;
    release_delays[1] = 9.7;
    release_delays[2] = 19.5;
    bus_cases = 0;
    burst_cycles = {13'd7012, 13'd4999, 13'd1, 13'd8191};
    bist_fail_map = 10'h2a5;

    #1;
    hresetn    = 1'b0;
    core_rst_n = 1'b0;
    #94;
    hresetn    = 1'b1;
    core_rst_n = 1'b1;
    repeat (4) @(posedge hclk);
    if (hrdata !== 32'h0 || hreadyout !== 1'b1 || hresp !== 1'b0) fail("AHB outputs not at reset values");
    wait_core_ready();

    // Transfer length in hclk cycles, address phase included
    begin
      realtime start;
      start = $realtime;
      single(1'b0, 12'h000, 32'h0);
      $display("read of ID: %0.1f hclk cycles", ($realtime - start) / 20.0);
      start = $realtime;
      single(1'b1, 12'h004, 32'h0);
      $display("write of CTRL: %0.1f hclk cycles", ($realtime - start) / 20.0);
    end

    // Reset values and readback of every address
    check_outputs("after reset");
    foreach (addresses[i]) begin
      queue_clear();
      queue_add(1'b0, addresses[i], 32'h0, 3'd2, 2'b10);
      run_queue();
    end
    $display("reset values read at %0d addresses", addresses.size());

    // Every writable word with random data, read back pipelined
    queue_clear();
    foreach (addresses[i]) begin
      if (addresses[i] != 12'h004) begin
        queue_add(1'b1, addresses[i], $urandom, 3'd2, 2'b10);
        queue_add(1'b0, addresses[i], 32'h0, 3'd2, 2'b10);
      end
      if (q_count > QUEUE - 2) begin
        run_queue();
        queue_clear();
      end
    end
    run_queue();
    check_outputs("after write and readback");

    // Status inputs
    busy = 1'b1;
    bist_running = 1'b1;
    bist_fail = 1'b1;
    single(1'b0, 12'h008, 32'h0);
    busy = 1'b0;
    bist_running = 1'b0;
    bist_done = 1'b1;
    single(1'b0, 12'h008, 32'h0);
    single(1'b0, 12'h010, 32'h0);
    for (int k = 0; k < 4; k++) single(1'b0, 12'h030 + 4*k, 32'h0);

    // Window latched at accept only
    pulse_accept(4'b1010);
    single(1'b0, 12'h014, 32'h0);
    pulse_accept(4'b0111);
    single(1'b0, 12'h014, 32'h0);

    // Missed count and its clear pulse
    @(posedge core_clk);
    #1;
    missed_bump = 1'b1;
    repeat (5) @(posedge core_clk);
    #1;
    missed_bump = 1'b0;
    single(1'b0, 12'h00c, 32'h0);
    missed_clear_pulses = 0;
    single(1'b1, 12'h00c, 32'h0);
    single(1'b0, 12'h00c, 32'h0);
    if (missed_clear_pulses != 1) fail("MISSED write did not give exactly one clear pulse");

    // Table writes blocked by run and by busy
    value = $urandom;
    single(1'b1, 12'h004, 32'h1);
    single(1'b1, 12'h410, value);
    single(1'b1, 12'h040, value);
    single(1'b1, 12'h024, value);
    single(1'b1, 12'h004, 32'h0);
    busy = 1'b1;
    single(1'b1, 12'h500, value);
    single(1'b1, 12'h11c, value);
    single(1'b1, 12'h080, value);
    single(1'b0, 12'h080, 32'h0);
    busy = 1'b0;
    single(1'b1, 12'h080, value);
    check_outputs("after run and busy");

    // Read-only, unmapped, unaligned and narrow transfers, IDLE and BUSY
    queue_clear();
    queue_add(1'b1, 12'h000, 32'hffff_ffff, 3'd2, 2'b10);
    queue_add(1'b1, 12'h008, 32'hffff_ffff, 3'd2, 2'b10);
    queue_add(1'b1, 12'h030, 32'hffff_ffff, 3'd2, 2'b10);
    queue_add(1'b0, 12'h018, 32'h0, 3'd2, 2'b00);
    queue_add(1'b0, 12'h018, 32'h0, 3'd2, 2'b10);
    queue_add(1'b1, 12'h114, 32'h1, 3'd2, 2'b10);
    queue_add(1'b0, 12'h4e4, 32'h0, 3'd2, 2'b01);
    queue_add(1'b0, 12'h4e4, 32'h0, 3'd2, 2'b10);
    queue_add(1'b0, 12'h564, 32'h0, 3'd2, 2'b10);
    queue_add(1'b0, 12'h002, 32'h0, 3'd2, 2'b10);
    queue_add(1'b1, 12'h080, 32'h5555, 3'd1, 2'b10);
    queue_add(1'b0, 12'h080, 32'h0, 3'd0, 2'b10);
    queue_add(1'b0, 12'h080, 32'h0, 3'd3, 2'b11);
    queue_add(1'b0, 12'h080, 32'h0, 3'd2, 2'b11);
    run_queue();
    check_outputs("after error cases");

    // Random traffic with run and busy changing between batches
    for (int batch = 0; batch < 60; batch++) begin
      busy = ($urandom_range(0, 3) == 0);
      random_batch(40);
      check_outputs($sformatf("random batch %0d", batch));
    end
    single(1'b1, 12'h004, 32'h0);
    busy = 1'b0;

    // Transfers during a long core reset
    core_rst_n = 1'b0;
    clear_stores();
    check_model = 1'b0;
    queue_clear();
    for (int i = 0; i < 6; i++) queue_add(i[0], addresses[$urandom_range(0, addresses.size() - 1)], $urandom, 3'd2, 2'b10);
    run_queue();
    for (int i = 0; i < 6; i++) if (q_error[i] !== 1'b1) fail("transfer during core reset not ERROR");
    core_rst_n = 1'b1;
    model_reset();
    check_model = 1'b1;
    wait_core_ready();
    check_outputs("after long core reset");

    // Resets of one domain alone on an idle bus
    foreach (widths[i]) core_reset_idle(widths[i]);
    foreach (widths[i]) begin
      foreach (release_delays[j]) begin
        for (int first_edge = 1; first_edge <= 3; first_edge++) begin
          bus_reset_idle(widths[i], release_delays[j], first_edge, 1'b1, 1'b0);
          bus_reset_idle(widths[i], release_delays[j], first_edge, 1'b0, 1'b0);
        end
        bus_reset_idle(widths[i], release_delays[j], 1, 1'b1, 1'b1);
        bus_reset_idle(widths[i], release_delays[j], 1, 1'b0, 1'b1);
      end
    end
    $display("bus reset on an idle bus: %0d cases", 2 * 3 * 8);

    // Resets of one domain alone in mid-transfer, swept over the handshake
    foreach (widths[i]) begin
      for (realtime offset = 0.0; offset < 320.0; offset += 2.7) begin
        core_reset_case(1'b1, widths[i], offset, 1'b0);
        core_reset_case(1'b0, widths[i], offset, 1'b0);
        core_reset_case(1'b1, widths[i], offset, 1'b1);
        core_reset_case(1'b0, widths[i], offset, 1'b1);
      end
    end
    $display("core reset cases: %0d OKAY and %0d ERROR outcomes, at most %0d ERROR before the next OKAY",
             outcome_okay, outcome_error, most_errors_after_core_reset);
    foreach (widths[i]) begin
      for (realtime offset = 0.0; offset < 320.0; offset += 2.7) begin
        bus_reset_case(1'b1, widths[i], offset, 1'b1);
        bus_reset_case(1'b1, widths[i], offset, 1'b0);
        bus_reset_case(1'b0, widths[i], offset, 1'b1);
        bus_reset_case(1'b0, widths[i], offset, 1'b0);
        bus_cases += 4;
      end
    end
    $display("bus reset cases: %0d, transfers from the first edge after the release", bus_cases);

    // Test mode bypass of the reset synchronizers
    test_mode = 1'b1;
    #3;
    hresetn = 1'b0;
    core_rst_n = 1'b0;
    #1;
    if (hrst_sync_n !== 1'b0 || core_rst_sync_n !== 1'b0) fail("test mode reset not passed through");
    hresetn = 1'b1;
    core_rst_n = 1'b1;
    #1;
    if (hrst_sync_n !== 1'b1 || core_rst_sync_n !== 1'b1) fail("test mode release not passed through");
    test_mode = 1'b0;

    // Clock gate
    @(negedge core_clk);
    gated_edges = 0;
    repeat (5) @(negedge core_clk);
    edges = gated_edges;
    gate_enable = 1'b1;
    repeat (5) @(negedge core_clk);
    gate_enable = 1'b0;
    gate_test = 1'b1;
    repeat (5) @(negedge core_clk);
    gate_test = 1'b0;
    if (edges != 0 || gated_edges != 10) fail($sformatf("clock gate gave %0d and %0d edges", edges, gated_edges));

    if (failures == 0) $display("PASS maa_bus_tb");
    else $display("FAIL maa_bus_tb with %0d failures", failures);
    $finish;
  end

  initial begin
    #20ms;
    fail("time limit");
    $display("FAIL maa_bus_tb with %0d failures", failures);
    $finish;
  end

endmodule
