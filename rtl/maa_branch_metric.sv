// Branch metric 2 Re(a* y) - 16 |a|^2 for one sliced point
module maa_branch_metric (
  input  logic [1:0]         modulation,
  input  logic signed [10:0] sample_i,
  input  logic signed [10:0] sample_q,
  input  logic [3:0]         code_i,
  input  logic [3:0]         code_q,
  output logic signed [17:0] metric
);

  // level times sample by shift and add, levels 1, 3, 5, 7, 8 and 10
  function automatic logic signed [15:0] scaled(input logic signed [10:0] y, input logic [1:0] modulation, input logic [2:0] code);
    logic signed [15:0] wide;
    wide = 16'(y);
    scaled = '0;
    case (modulation)
      2'd0: if (code == 3'd1) scaled = wide <<< 3;
      2'd1: begin
        if (code == 3'd1) scaled = (wide <<< 3) - wide;
        if (code == 3'd2) scaled = (wide <<< 3) + (wide <<< 1);
      end
      default: begin
        if (code == 3'd1) scaled = wide;
        if (code == 3'd2) scaled = (wide <<< 1) + wide;
        if (code == 3'd3) scaled = (wide <<< 2) + wide;
      end
    endcase
  endfunction

  function automatic logic [10:0] energy(input logic [1:0] modulation, input logic [2:0] code);
    energy = '0;
    case (modulation)
      2'd0: if (code == 3'd1) energy = 11'd1024;
      2'd1: begin
        if (code == 3'd1) energy = 11'd784;
        if (code == 3'd2) energy = 11'd1600;
      end
      default: begin
        if (code == 3'd1) energy = 11'd16;
        if (code == 3'd2) energy = 11'd144;
        if (code == 3'd3) energy = 11'd400;
      end
    endcase
  endfunction

  logic signed [15:0] product_i;
  logic signed [15:0] product_q;
  logic signed [17:0] correlation;
  logic [11:0]        power;

  assign product_i = scaled(sample_i, modulation, code_i[2:0]);
  assign product_q = scaled(sample_q, modulation, code_q[2:0]);

  always_comb begin
    correlation = '0;
    if (code_i[3]) begin
      correlation = correlation - 18'(product_i);
    end else begin
      correlation = correlation + 18'(product_i);
    end
    if (code_q[3]) begin
      correlation = correlation - 18'(product_q);
    end else begin
      correlation = correlation + 18'(product_q);
    end
  end

  assign power = 12'(energy(modulation, code_i[2:0])) + 12'(energy(modulation, code_q[2:0]));
  assign metric = (correlation <<< 1) - 18'($signed({1'b0, power}));

endmodule
