// Reset synchronizer, asynchronous assert and synchronous release
module maa_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic meta;
  logic released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta     <= 1'b0;
      released <= 1'b0;
    end else begin
      meta     <= 1'b1;
      released <= meta;
    end
  end

  // Scan tests drive the reset pin straight, so the flops stay controllable.
  assign rst_sync_n = test_mode ? rst_n : released;

endmodule
