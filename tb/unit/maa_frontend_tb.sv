// Unit testbench of maa_frontend with maa_mac, against the model's vectors
`timescale 1ns / 1ps

module maa_frontend_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.8075 clk = ~clk;

  // case files
  string       folder;
  logic [31:0] window [688];
  logic [63:0] expected [168];
  logic [15:0] params [13];
  logic [1:0]  modulation;
  logic [1:0]  carrier;
  logic        buffer;
  logic        late;
  int          abort_at;
  logic [127:0] filter_table;

  // DUT signals
  logic         start = 1'b0;
  logic         abort = 1'b0;
  logic         done;
  logic         waiting;
  logic [19:0]  after_snapshot;
  logic         cap_rd_en;
  logic [1:0]   cap_rd_carrier;
  logic [9:0]   cap_rd_index;
  logic [31:0]  cap_rd_data;
  logic         cap_rd_valid;
  logic [4*128-1:0] client_a;
  logic [4*128-1:0] client_b;
  logic [4*16-1:0]  client_op;
  logic [319:0] mac_acc;
  logic [2:0]   owner = 3'd0;
  logic         measure_buffer = 1'b0;
  logic         sync_rd_en = 1'b0;
  logic         detect_rd_en = 1'b0;
  logic         fit_rd_en = 1'b0;
  logic [8:0]   rd_addr = '0;
  logic [63:0]  bb_rd_data;
  logic [1:0]   bist_mismatch;

  maa_frontend u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .mem_hold         (1'b0),
    .start            (start),
    .abort            (abort),
    .carrier          (carrier),
    .modulation       (modulation),
    .buffer           (buffer),
    .done             (done),
    .waiting          (waiting),
    .filter_table     (filter_table),
    .after_snapshot   (after_snapshot),
    .cap_rd_en        (cap_rd_en),
    .cap_rd_carrier   (cap_rd_carrier),
    .cap_rd_index     (cap_rd_index),
    .cap_rd_data      (cap_rd_data),
    .cap_rd_valid     (cap_rd_valid),
    .mac_a            (client_a[127:0]),
    .mac_b            (client_b[127:0]),
    .mac_op           (client_op[15:0]),
    .mac_acc          (mac_acc),
    .measure_buffer   (measure_buffer),
    .bb_owner         (owner),
    .sync_bb_rd_en    (sync_rd_en),
    .sync_bb_rd_addr  (rd_addr),
    .detect_bb_rd_en  (detect_rd_en),
    .detect_bb_rd_addr(rd_addr),
    .fit_bb_rd_en     (fit_rd_en),
    .fit_bb_rd_addr   (rd_addr),
    .bb_rd_data       (bb_rd_data),
    .bist_ctl         ('0),
    .bist_mismatch    (bist_mismatch)
  );

  // Other clients drive random operations, which must never reach a lane
  // while the front end owns the datapath.
  always @(negedge clk) begin
    client_a[511:128] <= {12{$urandom()}};
    client_b[511:128] <= {12{$urandom()}};
    client_op[63:16] <= 48'({$urandom(), $urandom()});
  end

  maa_mac u_mac (
    .clk      (clk),
    .rst_n    (rst_n),
    .owner    (owner),
    .client_a (client_a),
    .client_b (client_b),
    .client_op(client_op),
    .acc      (mac_acc)
  );

  // capture read port, three cycles
  logic [31:0] read_pipe [3];
  logic [2:0]  valid_pipe = '0;
  int          errors = 0;
  int          late_words = 0;
  int          cycle = 0;

  assign cap_rd_data = read_pipe[2];
  assign cap_rd_valid = valid_pipe[2];

  always_comb begin
    after_snapshot = '0;
    after_snapshot[5*carrier +: 5] = 5'(late_words);
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    valid_pipe <= {valid_pipe[1:0], cap_rd_en};
    read_pipe[0] <= cap_rd_en ? window[cap_rd_index] : 32'hx;
    read_pipe[1] <= read_pipe[0];
    read_pipe[2] <= read_pipe[1];
    if (cap_rd_en) begin
      if (cap_rd_carrier != carrier || cap_rd_index > 10'd687) begin
        $display("ERROR read of carrier %0d word %0d", cap_rd_carrier, cap_rd_index);
        errors++;
      end
      if (cap_rd_index >= 10'd665 && int'(cap_rd_index) - 665 >= late_words) begin
        $display("ERROR word %0d read before it was written (%0d late words)", cap_rd_index, late_words);
        errors++;
      end
    end
  end

  // burst buffer write monitor
  int writes = 0;
  logic quiet = 1'b0;

  always @(negedge clk) begin
    if (u_dut.write_en) begin
      writes <= writes + 1;
      if (quiet) begin
        $display("ERROR burst buffer write after abort, word %0d", u_dut.write_addr);
        errors++;
      end
    end
  end

  // one front-end run, returns its cycle count
  task automatic run_frontend(input int stop_at, output int cycles, output int waited);
    int done_count;
    int begin_cycle;
    done_count = 0;
    waited = 0;
    late_words = late ? 0 : 23;
    @(negedge clk);
    start = 1'b1;
    begin_cycle = cycle;
    @(negedge clk);
    start = 1'b0;
    cycles = 0;
    while (cycles < 4000) begin
      @(negedge clk);
      cycles++;
      if (late && cycles % 96 == 0 && late_words < 23) begin
        late_words = late_words + 1;
      end
      if (waiting) begin
        waited++;
      end
      if (client_op[15:0] != '0 && owner != 3'd0) begin
        $display("ERROR datapath operation without ownership");
        errors++;
      end
      if (done) begin
        done_count++;
        break;
      end
      if (stop_at != 0 && cycles == stop_at) begin
        abort = 1'b1;
        @(negedge clk);
        abort = 1'b0;
        quiet = 1'b1;
        break;
      end
    end
    if (stop_at == 0 && done_count != 1) begin
      $display("ERROR no done within %0d cycles", cycles);
      errors++;
    end
    if (stop_at != 0 && done_count != 0) begin
      $display("ERROR done before the abort");
      errors++;
    end
    // after an abort the next start follows at once, while reads are in flight
    repeat (stop_at != 0 ? 1 : 6) begin
      @(negedge clk);
      if (done) begin
        $display("ERROR extra done");
        errors++;
      end
    end
    quiet = 1'b0;
  endtask

  // read the buffer back through the three owners and compare
  task automatic check_buffer();
    logic [63:0] got [168];
    int mismatches;
    measure_buffer = buffer;
    fork
      begin
        for (int a = 0; a < 168; a++) begin
          @(negedge clk);
          owner = 3'(1 + a % 3);
          sync_rd_en = (a % 3 == 0);
          detect_rd_en = (a % 3 == 1);
          fit_rd_en = (a % 3 == 2);
          rd_addr = 9'(a);
        end
        @(negedge clk);
        sync_rd_en = 1'b0;
        detect_rd_en = 1'b0;
        fit_rd_en = 1'b0;
        owner = 3'd7;
      end
      begin
        repeat (4) @(negedge clk);
        for (int a = 0; a < 168; a++) begin
          got[a] = bb_rd_data;
          @(negedge clk);
        end
      end
    join
    mismatches = 0;
    for (int a = 0; a < 168; a++) begin
      if (got[a] !== expected[a]) begin
        if (mismatches < 5) begin
          $display("ERROR word %0d: got %016x, expected %016x", a, got[a], expected[a]);
        end
        mismatches++;
      end
    end
    if (mismatches != 0) begin
      $display("ERROR %0d of 168 words differ", mismatches);
      errors++;
    end
    owner = 3'd0;
  endtask

  int cycles;
  int waited;

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case=folder");
    end
    $readmemh({folder, "/window.hex"}, window);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/params.hex"}, params);
    modulation = params[0][1:0];
    carrier = params[1][1:0];
    buffer = params[2][0];
    late = params[3][0];
    abort_at = int'(params[4]);
    for (int i = 0; i < 8; i++) begin
      filter_table[16*i +: 16] = params[5 + i];
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // an aborted run writes part of the buffer, the next run must rewrite all of it
    if (abort_at != 0) begin
      run_frontend(abort_at, cycles, waited);
      $display("aborted after %0d cycles, %0d words written", cycles, writes);
    end

    writes = 0;
    run_frontend(0, cycles, waited);
    $display("FIGURE frontend_cycles %0d", cycles);
    $display("waiting for %0d cycles", waited);
    if (writes != 168) begin
      $display("ERROR %0d burst buffer writes, expected 168", writes);
      errors++;
    end
    if (late && waited == 0) begin
      $display("ERROR waiting never asserted for late samples");
      errors++;
    end
    if (!late && waited != 0) begin
      $display("ERROR waiting asserted with every sample present");
      errors++;
    end
    if (!late && cycles > 880) begin
      $display("ERROR run took %0d cycles, budget 880", cycles);
      errors++;
    end
    check_buffer();

    if (errors == 0) begin
      $display("PASS %s", folder);
    end else begin
      $display("FAIL %s with %0d errors", folder, errors);
    end
    $finish;
  end

endmodule
