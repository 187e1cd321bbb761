// Unit testbench of maa_detector against vectors written by the detector model
module maa_detector_tb;

  parameter int NUM_ACS = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // case file: configuration, tables, burst buffer, expected symbols and samples
  logic [63:0] vector [1024];
  string       case_file;

  logic         start;
  logic         done;
  logic [1:0]   modulation;
  logic [2:0]   tsc;
  logic [207:0] tsc_table;
  logic [319:0] isi_table;
  logic [8:0]   sync_timing;
  logic [15:0]  sync_gain;
  logic [15:0]  sync_phase;
  logic [15:0]  sync_freq;
  logic         bb_rd_en;
  logic [8:0]   bb_rd_addr;
  logic [63:0]  bb_rd_data;
  logic [127:0] mac_a;
  logic [127:0] mac_b;
  logic [15:0]  mac_op;
  logic [319:0] mac_acc;
  logic         symbol_rd_en;
  logic [7:0]   symbol_rd_index;
  logic [4:0]   symbol_rd_data;
  logic [1:0]   bist_mismatch;

  maa_detector #(
    .NUM_ACS(NUM_ACS)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .mem_hold       (1'b0),
    .start          (start),
    .done           (done),
    .modulation     (modulation),
    .tsc            (tsc),
    .tsc_table      (tsc_table),
    .isi_table      (isi_table),
    .sync_timing    (sync_timing),
    .sync_gain      (sync_gain),
    .sync_phase     (sync_phase),
    .sync_freq      (sync_freq),
    .bb_rd_en       (bb_rd_en),
    .bb_rd_addr     (bb_rd_addr),
    .bb_rd_data     (bb_rd_data),
    .mac_a          (mac_a),
    .mac_b          (mac_b),
    .mac_op         (mac_op),
    .mac_acc        (mac_acc),
    .symbol_rd_en   (symbol_rd_en),
    .symbol_rd_index(symbol_rd_index),
    .symbol_rd_data (symbol_rd_data),
    .bist_ctl       ('0),
    .bist_mismatch  (bist_mismatch)
  );

  // the multiplier datapath, owned by the detector (client 2)
  maa_mac u_mac (
    .clk      (clk),
    .rst_n    (rst_n),
    .owner    (3'd2),
    .client_a ({128'd0, mac_a, 256'd0}),
    .client_b ({128'd0, mac_b, 256'd0}),
    .client_op({16'd0, mac_op, 32'd0}),
    .acc      (mac_acc)
  );

  // burst buffer read port, data three cycles after the request
  logic [63:0] buffer_stage [3];
  logic        buffer_valid [3];

  always_ff @(posedge clk) begin
    buffer_valid[0] <= bb_rd_en;
    buffer_stage[0] <= bb_rd_en ? vector[128 + bb_rd_addr] : 64'hx;
    for (int i = 1; i < 3; i++) begin
      buffer_valid[i] <= buffer_valid[i-1];
      buffer_stage[i] <= buffer_stage[i-1];
    end
  end

  assign bb_rd_data = buffer_valid[2] ? buffer_stage[2] : 64'hx;

  // prepared samples as they are stored
  int sample_errors = 0;
  int samples_seen = 0;

  always @(posedge clk) begin
    if (dut.sample_store) begin
      int n;
      n = (dut.memory_addr[1] < 8'd192) ? int'(dut.memory_addr[1]) - 64 : int'(dut.memory_addr[1]) - 105;
      samples_seen++;
      if (dut.memory_wdata[1][21:0] !== vector[512 + n][21:0]) begin
        if (sample_errors < 5) begin
          $display("sample %0d: rtl %h model %h", n, dut.memory_wdata[1][21:0], vector[512 + n][21:0]);
        end
        sample_errors++;
      end
    end
  end

  // decisions as they are written
  int decision_errors = 0;
  int decisions_seen = 0;

  always @(posedge clk) begin
    if (dut.decision_write) begin
      decisions_seen++;
      for (int m = 0; m < 2; m++) begin
        if (dut.memory_wdata[m] !== vector[768 + 128 * int'(dut.memory_addr[m][7]) + 2 * int'(dut.memory_addr[m][5:0]) + m][47:0]) begin
          if (decision_errors < 5) begin
            $display("decision address %0d memory %0d: rtl %h model %h", dut.memory_addr[m], m, dut.memory_wdata[m],
                     vector[768 + 128 * int'(dut.memory_addr[m][7]) + 2 * int'(dut.memory_addr[m][5:0]) + m][47:0]);
          end
          decision_errors++;
        end
      end
    end
  end

  int cycles;
  int symbol_errors;

  initial begin
    if (!$value$plusargs("case=%s", case_file)) begin
      $fatal(1, "no +case=FILE");
    end
    $readmemh(case_file, vector);

    modulation = vector[0][1:0];
    tsc = vector[1][2:0];
    sync_timing = vector[2][8:0];
    sync_gain = vector[3][15:0];
    sync_phase = vector[4][15:0];
    sync_freq = vector[5][15:0];
    for (int t = 0; t < 8; t++) begin
      tsc_table[26*t +: 26] = vector[8 + t][25:0];
    end
    for (int i = 0; i < 20; i++) begin
      isi_table[16*i +: 16] = vector[16 + i][15:0];
    end
    start = 1'b0;
    symbol_rd_en = 1'b0;
    symbol_rd_index = '0;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 1;
    while (!done && cycles < 20000) begin
      @(negedge clk);
      cycles++;
    end
    if (!done) begin
      $fatal(1, "FAIL %s: no done after %0d cycles", case_file, cycles);
    end

    // read every symbol through the symbol port
    symbol_errors = 0;
    // requests change on the falling edge, data is checked three cycles later
    for (int n = 0; n < 148 + 3; n++) begin
      @(negedge clk);
      if (n >= 3 && symbol_rd_data !== vector[320 + n - 3][4:0]) begin
        if (symbol_errors < 5) begin
          $display("symbol %0d: rtl %0d model %0d", n - 3, symbol_rd_data, vector[320 + n - 3][4:0]);
        end
        symbol_errors++;
      end
      symbol_rd_en = (n < 148);
      symbol_rd_index = 8'(n);
    end

    $display("FIGURE detect_cycles %0d", cycles);
    if (symbol_errors != 0 || sample_errors != 0 || samples_seen != 122 || decision_errors != 0 || decisions_seen != 122) begin
      $display("FAIL %s: %0d symbol errors, %0d sample errors, %0d samples, %0d decision errors, %0d decision writes", case_file, symbol_errors,
               sample_errors, samples_seen, decision_errors, decisions_seen);
    end else begin
      $display("PASS %s", case_file);
    end
    $finish;
  end

endmodule
