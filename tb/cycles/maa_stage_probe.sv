// Stage events of the sequencer in cycles from the accept, for the cycle sweep
module maa_stage_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       accept,
  input logic [1:0] stage_carrier,
  input logic [1:0] frontend_carrier,
  input logic       frontend_start,
  input logic       frontend_done,
  input logic       frontend_abort,
  input logic       sync_start,
  input logic       sync_done,
  input logic       detect_start,
  input logic       detect_done,
  input logic       fit_start,
  input logic       fit_mac_done,
  input logic       fit_done,
  input logic       record_start,
  input logic       record_done
);

  int since_accept = 0;

  always @(posedge clk) begin
    if (accept) since_accept = 0;
    else since_accept++;

    if (rst_n) begin
      if (accept) $display("STAGE accept 0 0");
      if (frontend_start) $display("STAGE frontend_start %0d %0d", frontend_carrier, since_accept);
      if (frontend_done)  $display("STAGE frontend_done %0d %0d", frontend_carrier, since_accept);
      if (frontend_abort) $display("STAGE frontend_abort %0d %0d", frontend_carrier, since_accept);
      if (sync_start)     $display("STAGE sync_start %0d %0d", stage_carrier, since_accept);
      if (sync_done)      $display("STAGE sync_done %0d %0d", stage_carrier, since_accept);
      if (detect_start)   $display("STAGE detect_start %0d %0d", stage_carrier, since_accept);
      if (detect_done)    $display("STAGE detect_done %0d %0d", stage_carrier, since_accept);
      if (fit_start)      $display("STAGE fit_start %0d %0d", stage_carrier, since_accept);
      if (fit_mac_done)   $display("STAGE fit_mac_done %0d %0d", stage_carrier, since_accept);
      if (fit_done)       $display("STAGE fit_done %0d %0d", stage_carrier, since_accept);
      if (record_start)   $display("STAGE record_start %0d %0d", stage_carrier, since_accept);
      if (record_done)    $display("STAGE record_done %0d %0d", stage_carrier, since_accept);
    end
  end

endmodule

bind maa_sequencer maa_stage_probe u_stage_probe (.*);

// Cycles of the fit's regeneration, passes and solves for one burst
module maa_fit_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       start,
  input logic       done,
  input logic [3:0] stage,
  input logic [1:0] pass
);

  // stage codes of maa_fit
  localparam logic [3:0] PASS = 4'd4, RESULTS = 4'd5, SOLVE = 4'd6, LOAD_STATE = 4'd7;

  int reference_cycles = 0;
  int pass_cycles = 0;
  int solve_cycles = 0;
  int final_cycles = 0;
  bit reference_over = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (start) begin
        reference_cycles = 0;
        pass_cycles = 0;
        solve_cycles = 0;
        final_cycles = 0;
        reference_over = 1'b0;
      end
      else if (stage == PASS || stage == RESULTS) begin
        pass_cycles++;
        reference_over = 1'b1;
      end
      else if ((stage == SOLVE || stage == LOAD_STATE) && pass != 2'd3) solve_cycles++;
      else if (reference_over) final_cycles++;
      else reference_cycles++;
      if (done) $display("FIT %0d %0d %0d %0d", reference_cycles, pass_cycles, solve_cycles, final_cycles);
    end
  end

endmodule

bind maa_fit maa_fit_probe u_fit_probe (.*);
