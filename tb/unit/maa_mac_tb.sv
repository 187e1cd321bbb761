// Unit testbench of maa_mac: random operations from every owner against a reference
`timescale 1ns / 1ps

module maa_mac_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.8075 clk = ~clk;

  logic [2:0]        owner = 3'd7;
  logic [4*8*16-1:0] client_a = '0;
  logic [4*8*16-1:0] client_b = '0;
  logic [4*8*2-1:0]  client_op = '0;
  logic [8*40-1:0]   acc;

  maa_mac u_dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .owner    (owner),
    .client_a (client_a),
    .client_b (client_b),
    .client_op(client_op),
    .acc      (acc)
  );

  // reference accumulators, updated when an operation is presented and
  // compared three cycles later
  logic signed [39:0] model [8];
  logic signed [39:0] history [4][8];
  logic               known [8];
  logic               known_history [4][8];
  int                 errors = 0;
  int                 checks = 0;
  int                 seed;
  int                 cycles;
  int                 corrupt;

  function automatic logic [15:0] operand(input int kind);
    case (kind % 6)
      0: return 16'h8000;
      1: return 16'h7fff;
      2: return 16'hffff;
      default: return 16'($urandom());
    endcase
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 20000;
    end
    // +corrupt=N adds one to the reference of lane 0 in cycle N, which the bench must catch
    if (!$value$plusargs("corrupt=%d", corrupt)) begin
      corrupt = -1;
    end
    $display("seed %0d, %0d cycles", seed, cycles);
    void'($urandom(seed));
    for (int lane = 0; lane < 8; lane++) begin
      known[lane] = 1'b0;
      for (int stage = 0; stage < 4; stage++) begin
        known_history[stage][lane] = 1'b0;
      end
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);

      // compare what was presented three cycles ago
      for (int lane = 0; lane < 8; lane++) begin
        if (known_history[2][lane] && cycle >= 3) begin
          checks++;
          if (acc[40*lane +: 40] !== history[2][lane]) begin
            if (errors < 5) begin
              $display("ERROR cycle %0d lane %0d: got %h, expected %h", cycle, lane, acc[40*lane +: 40], history[2][lane]);
            end
            errors++;
          end
        end
      end

      // new operations, with the owner changing now and then
      if ($urandom() % 16 == 0) begin
        owner = 3'($urandom());
      end
      for (int c = 0; c < 4; c++) begin
        for (int lane = 0; lane < 8; lane++) begin
          client_a[128*c + 16*lane +: 16] = operand($urandom());
          client_b[128*c + 16*lane +: 16] = operand($urandom());
          client_op[16*c + 2*lane +: 2] = 2'($urandom());
        end
      end

      if (owner <= 3'd3) begin
        for (int lane = 0; lane < 8; lane++) begin
          logic signed [39:0] product;
          product = 40'(signed'(client_a[128*owner + 16*lane +: 16]) * signed'(client_b[128*owner + 16*lane +: 16]));
          case (client_op[16*owner + 2*lane +: 2])
            2'd1: begin
              model[lane] = product;
              known[lane] = 1'b1;
            end
            2'd2: model[lane] = model[lane] + product;
            2'd3: model[lane] = model[lane] - product;
            default: ;
          endcase
        end
      end
      if (cycle == corrupt) begin
        model[0] = model[0] + 40'sd1;
      end
      for (int lane = 0; lane < 8; lane++) begin
        for (int stage = 2; stage > 0; stage--) begin
          history[stage][lane] = history[stage - 1][lane];
          known_history[stage][lane] = known_history[stage - 1][lane];
        end
        history[0][lane] = model[lane];
        known_history[0][lane] = known[lane];
      end
    end

    $display("FIGURE mac_checks %0d", checks);
    if (errors == 0 && checks > 6 * cycles) begin
      $display("PASS maa_mac");
    end else begin
      $display("FAIL maa_mac with %0d errors", errors);
    end
    $finish;
  end

endmodule
