// Branch metrics 2 Re(a* y) - 16 |a|^2 of both subsets of one predecessor
module maa_branch_metric (
  input  logic [1:0]         modulation,
  input  logic signed [10:0] sample_i,
  input  logic signed [10:0] sample_q,
  input  logic [7:0]         code_i,
  input  logic [7:0]         code_q,
  output logic [35:0]        metric
);

  // sample times the alphabet levels, by shift and add: 8 (GMSK), 7 and 10
  // (8PSK), 1, 3 and 5 (QAM)
  function automatic logic [47:0] level_products(input logic signed [10:0] y, input logic [1:0] form);
    logic signed [15:0] wide;
    wide = 16'(y);
    case (form)
      2'd0:    level_products = {32'd0, wide <<< 3};
      2'd1:    level_products = {16'd0, (wide <<< 3) + (wide <<< 1), (wide <<< 3) - wide};
      default: level_products = {(wide <<< 2) + wide, (wide <<< 1) + wide, wide};
    endcase
  endfunction

  function automatic logic [10:0] energy(input logic [1:0] form, input logic [2:0] code);
    energy = '0;
    case (form)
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

  function automatic logic signed [17:0] signed_product(input logic [47:0] products, input logic [3:0] code);
    logic signed [17:0] value;
    value = (code[2:0] == 3'd0) ? 18'sd0 : 18'($signed(products[16*(code[1:0] - 2'd1) +: 16]));
    signed_product = code[3] ? -value : value;
  endfunction

  logic [47:0] products_i;
  logic [47:0] products_q;

  assign products_i = level_products(sample_i, modulation);
  assign products_q = level_products(sample_q, modulation);

  for (genvar p = 0; p < 2; p++) begin : g_subset
    logic signed [17:0] correlation;
    logic [11:0]        power;

    assign correlation = signed_product(products_i, code_i[4*p +: 4]) + signed_product(products_q, code_q[4*p +: 4]);
    assign power = 12'(energy(modulation, code_i[4*p +: 3])) + 12'(energy(modulation, code_q[4*p +: 3]));
    assign metric[18*p +: 18] = (correlation <<< 1) - 18'($signed({1'b0, power}));
  end

endmodule
