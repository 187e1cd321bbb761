// Scan shift through every chain of the maa netlist
`timescale 1ns/1ps
module maa_scan_tb;

  // CHAINS, LENGTHS and INVERTED from the chain trace, chain 0 in the low bits
  `include "chains.svh"

  localparam int PATTERN = 256;
  localparam real PERIOD = 40.0;

  function automatic int length(int chain);
    return int'(LENGTHS[chain*16 +: 16]);
  endfunction

  function automatic int longest();
    int result;
    result = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length(chain) > result) begin
        result = length(chain);
      end
    end
    return result;
  endfunction

  localparam int CYCLES = longest() + PATTERN;

  logic clock;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  wire        res_valid;
  wire [31:0] res_data;
  wire        hreadyout;
  wire        hresp;
  wire [31:0] hrdata;
  wire        bist_done;
  wire        bist_fail;

  // Shift mode: both clock ports on the one scan clock, test controls high, resets released and functional inputs
  // held low.
  maa dut (
    .core_clk  (clock),
    .core_rst_n(1'b1),
    .dc_valid  (1'b0),
    .dc_carrier(2'b0),
    .dc_data   (32'b0),
    .dc_slot   (1'b0),
    .res_valid (res_valid),
    .res_data  (res_data),
    .hclk      (clock),
    .hresetn   (1'b1),
    .hsel      (1'b0),
    .haddr     (12'b0),
    .htrans    (2'b0),
    .hwrite    (1'b0),
    .hsize     (3'b0),
    .hwdata    (32'b0),
    .hready    (1'b1),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .bist_start(1'b0),
    .bist_done (bist_done),
    .bist_fail (bist_fail)
  );

  initial begin
    clock = 1'b0;
    forever begin
      #(PERIOD / 2.0);
      clock = ~clock;
    end
  end

  // shift and compare
  // Every flop starts at X, so a chain gives X until the first bit comes through, and the cycle of the first known
  // bit is the chain's length as the simulation sees it. The outputs are read at the falling edge, well away from the
  // rising edge, and the inputs change right after.
  bit pattern [CHAINS][CYCLES];
  int first_known [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  int failures;

  initial begin : shift
    logic [15:0] lfsr;
    logic expected;

    // A 16-bit LFSR with its own seed on each chain, so that a chain that picks up its neighbour's bits fails.
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hACE1 ^ (16'h1111 * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      first_known[chain] = -1;
      checked[chain] = 0;
      errors[chain] = 0;
      scan_in[chain] = pattern[chain][0];
    end

    for (int cycle = 1; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && scan_out[chain] !== 1'bx) begin
          first_known[chain] = cycle;
        end
        if (cycle < length(chain)) begin
          if (scan_out[chain] !== 1'bx && errors[chain] < 5) begin
            $display("scan_out[%0d] gives %b after %0d cycles, before the first bit can arrive", chain,
                     scan_out[chain], cycle);
          end
          if (scan_out[chain] !== 1'bx) begin
            errors[chain]++;
          end
        end else begin
          expected = pattern[chain][cycle - length(chain)] ^ INVERTED[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 5) begin
              $display("scan_out[%0d] gives %b after %0d cycles, expected %b (bit %0d)", chain, scan_out[chain],
                       cycle, expected, cycle - length(chain));
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    // summary
    failures = 0;
    $display("chain  length  first bit after  bits checked  errors");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %6d  %15d  %12d  %6d", chain, length(chain), first_known[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || first_known[chain] != length(chain) || checked[chain] < PATTERN) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $display("scan shift: FAIL on %0d chains", failures);
      $fatal(1);
    end
    $display("scan shift: pass, %0d cycles", CYCLES);
    $finish;
  end

endmodule
