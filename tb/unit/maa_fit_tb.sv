// Unit testbench of maa_fit with maa_mac, against the model's vectors
`timescale 1ns / 1ps

module maa_fit_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.8075 clk = ~clk;

  // case files
  string        folder;
  logic [63:0]  buffer [168];
  logic [7:0]   symbols [148];
  logic [15:0]  params [6];
  logic [15:0]  pulse0 [57];
  logic [15:0]  pulse1 [25];
  logic [25:0]  tsc_words [8];
  logic [29:0]  expected_summary [8];
  logic [29:0]  expected_trace [148];

  // DUT signals
  logic         start = 1'b0;
  logic         mac_done;
  logic         done;
  logic [1:0]   modulation;
  logic [2:0]   tsc;
  logic [207:0] tsc_table;
  logic [911:0] pulse_c0_table;
  logic [399:0] pulse_c1_table;
  logic [8:0]   sync_timing;
  logic [15:0]  sync_gain;
  logic [15:0]  sync_phase;
  logic [15:0]  sync_freq;
  logic         bb_rd_en;
  logic [8:0]   bb_rd_addr;
  logic [63:0]  bb_rd_data;
  logic         symbol_rd_en;
  logic [7:0]   symbol_rd_index;
  logic [4:0]   symbol_rd_data;
  logic [127:0] fit_a;
  logic [127:0] fit_b;
  logic [15:0]  fit_op;
  logic [319:0] mac_acc;
  logic         trace_we;
  logic [29:0]  trace_data;
  logic [239:0] summary;
  logic         bist_mismatch;

  maa_fit u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .mem_hold       (1'b0),
    .start          (start),
    .mac_done       (mac_done),
    .done           (done),
    .modulation     (modulation),
    .tsc            (tsc),
    .tsc_table      (tsc_table),
    .pulse_c0_table (pulse_c0_table),
    .pulse_c1_table (pulse_c1_table),
    .sync_timing    (sync_timing),
    .sync_gain      (sync_gain),
    .sync_phase     (sync_phase),
    .sync_freq      (sync_freq),
    .bb_rd_en       (bb_rd_en),
    .bb_rd_addr     (bb_rd_addr),
    .bb_rd_data     (bb_rd_data),
    .symbol_rd_en   (symbol_rd_en),
    .symbol_rd_index(symbol_rd_index),
    .symbol_rd_data (symbol_rd_data),
    .mac_a          (fit_a),
    .mac_b          (fit_b),
    .mac_op         (fit_op),
    .mac_acc        (mac_acc),
    .trace_we       (trace_we),
    .trace_data     (trace_data),
    .summary        (summary),
    .bist_ctl       (15'd0),
    .bist_mismatch  (bist_mismatch)
  );

  // the fit owns the datapath here (client 3)
  maa_mac u_mac (
    .clk      (clk),
    .rst_n    (rst_n),
    .owner    (3'd3),
    .client_a ({fit_a, 384'd0}),
    .client_b ({fit_b, 384'd0}),
    .client_op({fit_op, 48'd0}),
    .acc      (mac_acc)
  );

  // burst buffer and symbol port, both with the data three cycles after the request
  logic [63:0] buffer_pipe [3];
  logic [4:0]  symbol_pipe [3];

  always_ff @(posedge clk) begin
    buffer_pipe[0] <= bb_rd_en ? buffer[bb_rd_addr] : 64'hx;
    buffer_pipe[1] <= buffer_pipe[0];
    buffer_pipe[2] <= buffer_pipe[1];
    symbol_pipe[0] <= symbol_rd_en ? symbols[symbol_rd_index][4:0] : 5'hx;
    symbol_pipe[1] <= symbol_pipe[0];
    symbol_pipe[2] <= symbol_pipe[1];
  end

  assign bb_rd_data = buffer_pipe[2];
  assign symbol_rd_data = symbol_pipe[2];

  // checks
  int errors = 0;
  int trace_count = 0;
  int cycles = 0;
  int mac_cycles = 0;
  bit running = 1'b0;

  always @(posedge clk) begin
    if (running) begin
      cycles <= cycles + 1;
      if (mac_done) begin
        mac_cycles <= cycles + 1;
      end
    end
    if (trace_we) begin
      if (trace_count >= 148) begin
        $display("ERROR trace word %0d beyond the burst", trace_count);
        errors <= errors + 1;
      end else if (trace_data !== expected_trace[trace_count]) begin
        $display("ERROR trace %0d got %h expected %h", trace_count, trace_data, expected_trace[trace_count]);
        errors <= errors + 1;
      end
      trace_count <= trace_count + 1;
    end
  end

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $display("ERROR no +case=folder");
      $finish;
    end
    $readmemh({folder, "/buffer.hex"}, buffer);
    $readmemh({folder, "/symbols.hex"}, symbols);
    $readmemh({folder, "/params.hex"}, params);
    $readmemh({folder, "/pulse0.hex"}, pulse0);
    $readmemh({folder, "/pulse1.hex"}, pulse1);
    $readmemh({folder, "/tsc.hex"}, tsc_words);
    $readmemh({folder, "/summary.hex"}, expected_summary);
    $readmemh({folder, "/trace.hex"}, expected_trace);

    modulation = params[0][1:0];
    tsc = params[1][2:0];
    sync_timing = params[2][8:0];
    sync_gain = params[3];
    sync_phase = params[4];
    sync_freq = params[5];
    for (int q = 0; q < 57; q++) begin
      pulse_c0_table[16*q +: 16] = pulse0[q];
    end
    for (int q = 0; q < 25; q++) begin
      pulse_c1_table[16*q +: 16] = pulse1[q];
    end
    for (int t = 0; t < 8; t++) begin
      tsc_table[26*t +: 26] = tsc_words[t];
    end

    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    start = 1'b1;
    running = 1'b1;
    @(posedge clk);
    start = 1'b0;

    fork
      begin
        wait (done);
        @(posedge clk);
      end
      begin
        repeat (20000) @(posedge clk);
        $display("ERROR no done after 20000 cycles");
        errors++;
      end
    join_any
    disable fork;

    if (trace_count != 148) begin
      $display("ERROR %0d trace words", trace_count);
      errors++;
    end
    for (int w = 0; w < 8; w++) begin
      if (summary[30*w +: 30] !== expected_summary[w]) begin
        $display("ERROR summary %0d got %h expected %h", w, summary[30*w +: 30], expected_summary[w]);
        errors++;
      end
    end

    $display("FIGURE fit_cycles %0d", cycles);
    $display("FIGURE fit_mac_cycles %0d", mac_cycles);
    if (errors == 0) begin
      $display("PASS %s", folder);
    end else begin
      $display("FAIL %s, %0d errors", folder, errors);
    end
    $finish;
  end

endmodule
