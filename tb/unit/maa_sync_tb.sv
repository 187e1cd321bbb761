// Unit testbench of maa_sync with maa_mac, against the model's vectors
`timescale 1ns / 1ps

module maa_sync_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.8075 clk = ~clk;

  // case files
  string        folder;
  logic [63:0]  buffer [168];
  logic [31:0]  params [10];
  logic [15:0]  expected [5];
  logic [1:0]   modulation;
  logic [2:0]   tsc;
  logic [207:0] tsc_table;

  // DUT signals
  logic         start = 1'b0;
  logic         done;
  logic         ok;
  logic         bb_rd_en;
  logic [8:0]   bb_rd_addr;
  logic [63:0]  bb_rd_data;
  logic [4*128-1:0] client_a;
  logic [4*128-1:0] client_b;
  logic [4*16-1:0]  client_op;
  logic [319:0] mac_acc;
  logic [8:0]   timing;
  logic [15:0]  gain;
  logic [15:0]  phase;
  logic [15:0]  freq;

  maa_sync u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .done      (done),
    .ok        (ok),
    .modulation(modulation),
    .tsc       (tsc),
    .tsc_table (tsc_table),
    .bb_rd_en  (bb_rd_en),
    .bb_rd_addr(bb_rd_addr),
    .bb_rd_data(bb_rd_data),
    .mac_a     (client_a[255:128]),
    .mac_b     (client_b[255:128]),
    .mac_op    (client_op[31:16]),
    .mac_acc   (mac_acc),
    .timing    (timing),
    .gain      (gain),
    .phase     (phase),
    .freq      (freq)
  );

  // The other clients drive random operations that must not reach the lanes.
  always @(negedge clk) begin
    client_a[127:0] <= {4{$urandom()}};
    client_b[127:0] <= {4{$urandom()}};
    client_op[15:0] <= 16'($urandom());
    client_a[511:256] <= {8{$urandom()}};
    client_b[511:256] <= {8{$urandom()}};
    client_op[63:32] <= $urandom();
  end

  maa_mac u_mac (
    .clk      (clk),
    .rst_n    (rst_n),
    .owner    (3'd1),
    .client_a (client_a),
    .client_b (client_b),
    .client_op(client_op),
    .acc      (mac_acc)
  );

  // burst buffer read port, three cycles
  logic [63:0] read_pipe [3];
  int          errors = 0;
  int          reads = 0;

  assign bb_rd_data = read_pipe[2];

  always @(posedge clk) begin
    read_pipe[0] <= bb_rd_en ? buffer[bb_rd_addr] : 64'hx;
    read_pipe[1] <= read_pipe[0];
    read_pipe[2] <= read_pipe[1];
    if (bb_rd_en) begin
      reads <= reads + 1;
      if (bb_rd_addr > 9'd167) begin
        $display("ERROR read of word %0d", bb_rd_addr);
        errors++;
      end
    end
  end

  task automatic check(input string name, input logic [15:0] got, input logic [15:0] want);
    if (got !== want) begin
      $display("ERROR %s: got %0d (%04x), expected %0d (%04x)", name, got, got, want, want);
      errors++;
    end
  endtask

  int cycles;
  int done_count;

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case=folder");
    end
    $readmemh({folder, "/buffer.hex"}, buffer);
    $readmemh({folder, "/params.hex"}, params);
    $readmemh({folder, "/expected.hex"}, expected);
    modulation = params[0][1:0];
    tsc = params[1][2:0];
    for (int t = 0; t < 8; t++) begin
      tsc_table[26*t +: 26] = params[2 + t][25:0];
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // two runs, so that nothing carries over from the first
    for (int run = 0; run < 2; run++) begin
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      cycles = 1;
      done_count = 0;
      while (cycles < 2000 && done_count == 0) begin
        @(negedge clk);
        cycles++;
        if (done) begin
          done_count++;
        end
      end
      if (done_count != 1) begin
        $display("ERROR no done within %0d cycles", cycles);
        errors++;
      end
      repeat (10) begin
        @(negedge clk);
        if (done) begin
          $display("ERROR extra done");
          errors++;
        end
        if (u_dut.mac_op != '0) begin
          $display("ERROR datapath operation after done");
          errors++;
        end
      end
    end

    $display("FIGURE sync_cycles %0d", cycles);
    $display("FIGURE sync_reads %0d", reads / 2);
    check("ok", 16'(ok), expected[0]);
    check("timing", 16'(timing), expected[1]);
    check("gain", gain, expected[2]);
    check("phase", phase, expected[3]);
    check("freq", freq, expected[4]);
    if (cycles > 500) begin
      $display("ERROR sync took %0d cycles, budget 500", cycles);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS %s", folder);
    end else begin
      $display("FAIL %s with %0d errors", folder, errors);
    end
    $finish;
  end

endmodule
