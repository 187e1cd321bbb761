// Foligno-MAA top level
module maa #(
  parameter int NUM_ACS = 8
) (
  // west: core clock, reset and samples
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        dc_valid,
  input  logic [1:0]  dc_carrier,
  input  logic [31:0] dc_data,
  input  logic        dc_slot,

  // east: result stream
  output logic        res_valid,
  output logic [31:0] res_data,

  // north: AHB-Lite subordinate
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // south: scan and memory BIST
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

  // Macro order in BIST buses: ring 0-3, burst 0-1, reference, survivor 0-1, trace.
  localparam int BIST_W = 15;
  localparam int MACROS = 10;

  logic core_rst_sync_n;
  logic hrst_sync_n;

  // register map outputs
  logic        run;
  logic [3:0]  carrier_enable;
  logic [7:0]  carrier_modulation;
  logic [11:0] carrier_tsc;
  logic [8*26-1:0]  tsc_table;
  logic [8*16-1:0]  filter_table;
  logic [20*16-1:0] isi_table;
  logic [57*16-1:0] pulse_c0_table;
  logic [25*16-1:0] pulse_c1_table;

  // AHB to core handshake
  logic        bus_req;
  logic        bus_write;
  logic [11:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_ack;
  logic        bus_error;
  logic [31:0] bus_rdata;

  // sequencer
  logic        slot_pulse;
  logic        accept;
  logic        busy;
  logic [15:0] missed_slots;
  logic        missed_clear;
  logic [4*13-1:0] burst_cycles;
  logic [3:0]  window_ok;
  logic [4*5-1:0] after_snapshot;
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
  logic        frontend_done;
  logic        frontend_waiting;
  logic        sync_start;
  logic        sync_done;
  logic        sync_ok;
  logic        detect_start;
  logic        detect_done;
  logic        fit_start;
  logic        fit_mac_done;
  logic        fit_done;
  logic        record_start;
  logic [3:0]  record_status;
  logic        record_done;

  // capture read port
  logic        capture_rd_en;
  logic [1:0]  capture_rd_carrier;
  logic [9:0]  capture_rd_index;
  logic [31:0] capture_rd_data;
  logic        capture_rd_valid;

  // burst buffer read port, shared by sync, detector and fit
  logic        sync_bb_rd_en;
  logic [8:0]  sync_bb_rd_addr;
  logic        detect_bb_rd_en;
  logic [8:0]  detect_bb_rd_addr;
  logic        fit_bb_rd_en;
  logic [8:0]  fit_bb_rd_addr;
  logic [63:0] bb_rd_data;

  // multiplier datapath: clients 0 front end, 1 sync, 2 detector, 3 fit
  logic [4*8*16-1:0] mac_client_a;
  logic [4*8*16-1:0] mac_client_b;
  logic [4*8*2-1:0]  mac_client_op;
  logic [8*40-1:0]   mac_acc;

  // measurement results passed between stages
  logic [8:0]  sync_timing;
  logic [15:0] sync_gain;
  logic [15:0] sync_phase;
  logic [15:0] sync_freq;
  logic        symbol_rd_en;
  logic [7:0]  symbol_rd_index;
  logic [4:0]  symbol_rd_data;
  logic        trace_we;
  logic [29:0] trace_data;
  logic [8*30-1:0] summary;

  // memory BIST
  logic                     bist_start_sync;
  logic                     mem_hold;
  logic [MACROS*BIST_W-1:0] bist_ctl;
  logic [MACROS-1:0]        bist_mismatch;
  logic                     bist_running;
  logic [MACROS-1:0]        bist_fail_map;

  // reset synchronizers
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

  maa_sync_2ff u_bist_start_sync (
    .clk  (core_clk),
    .rst_n(core_rst_sync_n),
    .d    (bist_start),
    .q    (bist_start_sync)
  );

  // AHB-Lite subordinate on hclk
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
    .hready    (hready),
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

  // registers on core_clk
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

  // slot and carrier schedule
  maa_sequencer u_sequencer (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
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

  // sample capture and rings
  maa_capture u_capture (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .mem_hold      (mem_hold),
    .dc_valid      (dc_valid),
    .dc_carrier    (dc_carrier),
    .dc_data       (dc_data),
    .dc_slot       (dc_slot),
    .slot_pulse    (slot_pulse),
    .accept        (accept),
    .window_ok     (window_ok),
    .after_snapshot(after_snapshot),
    .rd_en         (capture_rd_en),
    .rd_carrier    (capture_rd_carrier),
    .rd_index      (capture_rd_index),
    .rd_data       (capture_rd_data),
    .rd_valid      (capture_rd_valid),
    .bist_ctl      (bist_ctl[0 +: 4*BIST_W]),
    .bist_mismatch (bist_mismatch[3:0])
  );

  // measurement filter, derotation and burst buffers
  maa_frontend u_frontend (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .mem_hold       (mem_hold),
    .start          (frontend_start),
    .abort          (frontend_abort),
    .carrier        (frontend_carrier),
    .modulation     (frontend_modulation),
    .buffer         (frontend_buffer),
    .done           (frontend_done),
    .waiting        (frontend_waiting),
    .filter_table   (filter_table),
    .after_snapshot (after_snapshot),
    .cap_rd_en      (capture_rd_en),
    .cap_rd_carrier (capture_rd_carrier),
    .cap_rd_index   (capture_rd_index),
    .cap_rd_data    (capture_rd_data),
    .cap_rd_valid   (capture_rd_valid),
    .mac_a          (mac_client_a[0*128 +: 128]),
    .mac_b          (mac_client_b[0*128 +: 128]),
    .mac_op         (mac_client_op[0*16 +: 16]),
    .mac_acc        (mac_acc),
    .measure_buffer (measure_buffer),
    .bb_owner       (mac_owner),
    .sync_bb_rd_en  (sync_bb_rd_en),
    .sync_bb_rd_addr(sync_bb_rd_addr),
    .detect_bb_rd_en  (detect_bb_rd_en),
    .detect_bb_rd_addr(detect_bb_rd_addr),
    .fit_bb_rd_en   (fit_bb_rd_en),
    .fit_bb_rd_addr (fit_bb_rd_addr),
    .bb_rd_data     (bb_rd_data),
    .bist_ctl       (bist_ctl[4*BIST_W +: 2*BIST_W]),
    .bist_mismatch  (bist_mismatch[5:4])
  );

  // shared multiplier datapath
  maa_mac u_mac (
    .clk      (core_clk),
    .rst_n    (core_rst_sync_n),
    .owner    (mac_owner),
    .client_a (mac_client_a),
    .client_b (mac_client_b),
    .client_op(mac_client_op),
    .acc      (mac_acc)
  );

  // burst synchronization
  maa_sync u_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .start      (sync_start),
    .done       (sync_done),
    .ok         (sync_ok),
    .modulation (stage_modulation),
    .tsc        (stage_tsc),
    .tsc_table  (tsc_table),
    .bb_rd_en   (sync_bb_rd_en),
    .bb_rd_addr (sync_bb_rd_addr),
    .bb_rd_data (bb_rd_data),
    .mac_a      (mac_client_a[1*128 +: 128]),
    .mac_b      (mac_client_b[1*128 +: 128]),
    .mac_op     (mac_client_op[1*16 +: 16]),
    .mac_acc    (mac_acc),
    .timing     (sync_timing),
    .gain       (sync_gain),
    .phase      (sync_phase),
    .freq       (sync_freq)
  );

  // symbol detection
  maa_detector #(
    .NUM_ACS(NUM_ACS)
  ) u_detector (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .mem_hold      (mem_hold),
    .start         (detect_start),
    .done          (detect_done),
    .modulation    (stage_modulation),
    .tsc           (stage_tsc),
    .tsc_table     (tsc_table),
    .isi_table     (isi_table),
    .sync_timing   (sync_timing),
    .sync_gain     (sync_gain),
    .sync_phase    (sync_phase),
    .sync_freq     (sync_freq),
    .bb_rd_en      (detect_bb_rd_en),
    .bb_rd_addr    (detect_bb_rd_addr),
    .bb_rd_data    (bb_rd_data),
    .mac_a         (mac_client_a[2*128 +: 128]),
    .mac_b         (mac_client_b[2*128 +: 128]),
    .mac_op        (mac_client_op[2*16 +: 16]),
    .mac_acc       (mac_acc),
    .symbol_rd_en   (symbol_rd_en),
    .symbol_rd_index(symbol_rd_index),
    .symbol_rd_data (symbol_rd_data),
    .bist_ctl      (bist_ctl[7*BIST_W +: 2*BIST_W]),
    .bist_mismatch (bist_mismatch[8:7])
  );

  // reference regeneration and least-squares fit
  maa_fit u_fit (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .mem_hold      (mem_hold),
    .start         (fit_start),
    .mac_done      (fit_mac_done),
    .done          (fit_done),
    .modulation    (stage_modulation),
    .tsc           (stage_tsc),
    .tsc_table     (tsc_table),
    .pulse_c0_table(pulse_c0_table),
    .pulse_c1_table(pulse_c1_table),
    .sync_timing   (sync_timing),
    .sync_gain     (sync_gain),
    .sync_phase    (sync_phase),
    .sync_freq     (sync_freq),
    .bb_rd_en      (fit_bb_rd_en),
    .bb_rd_addr    (fit_bb_rd_addr),
    .bb_rd_data    (bb_rd_data),
    .symbol_rd_en   (symbol_rd_en),
    .symbol_rd_index(symbol_rd_index),
    .symbol_rd_data (symbol_rd_data),
    .mac_a         (mac_client_a[3*128 +: 128]),
    .mac_b         (mac_client_b[3*128 +: 128]),
    .mac_op        (mac_client_op[3*16 +: 16]),
    .mac_acc       (mac_acc),
    .trace_we      (trace_we),
    .trace_data    (trace_data),
    .summary       (summary),
    .bist_ctl      (bist_ctl[6*BIST_W +: BIST_W]),
    .bist_mismatch (bist_mismatch[6])
  );

  // record framing and east output
  maa_result u_result (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .mem_hold     (mem_hold),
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
    .bist_ctl     (bist_ctl[9*BIST_W +: BIST_W]),
    .bist_mismatch(bist_mismatch[9])
  );

  // memory BIST
  maa_mbist u_mbist (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .start        (bist_start_sync),
    .run          (run),
    .busy         (busy),
    .mem_hold     (mem_hold),
    .bist_ctl     (bist_ctl),
    .bist_mismatch(bist_mismatch),
    .running      (bist_running),
    .done         (bist_done),
    .fail         (bist_fail),
    .fail_map     (bist_fail_map)
  );

  // Scan chains are stitched in the flow; the outputs stand here so that the RTL and the layout have the same ports.
  assign scan_out = '0;

endmodule
