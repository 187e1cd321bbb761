// Branch metrics 2 Re(a* y) - 16 |a|^2 of both subsets of one predecessor
module maa_branch_metric (
  input  logic [1:0]         modulation,
  input  logic signed [10:0] sample_i,
  input  logic signed [10:0] sample_q,
  input  logic [3:0]         code_i [2],
  input  logic [3:0]         code_q [2],
  output logic signed [17:0] metric [2]
);

  // sample times the alphabet levels, by shift and add: 8 (GMSK), 7 and 10
  // (8PSK), 1, 3 and 5 (QAM)
  function automatic void level_products(input logic signed [10:0] y, input logic [1:0] form,
                                         output logic signed [15:0] product [3]);
    logic signed [15:0] wide;
    wide = 16'(y);
    case (form)
      2'd0: begin
        product[0] = wide <<< 3;
        product[1] = '0;
        product[2] = '0;
      end
      2'd1: begin
        product[0] = (wide <<< 3) - wide;
        product[1] = (wide <<< 3) + (wide <<< 1);
        product[2] = '0;
      end
      default: begin
        product[0] = wide;
        product[1] = (wide <<< 1) + wide;
        product[2] = (wide <<< 2) + wide;
      end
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

  function automatic logic signed [17:0] signed_product(input logic signed [15:0] product [3], input logic [3:0] code);
    logic signed [17:0] value;
    value = (code[2:0] == 3'd0) ? 18'sd0 : 18'(product[code[1:0] - 2'd1]);
    signed_product = code[3] ? -value : value;
  endfunction

  logic signed [15:0] product_i [3];
  logic signed [15:0] product_q [3];

  always_comb begin
    level_products(sample_i, modulation, product_i);
    level_products(sample_q, modulation, product_q);
  end

  for (genvar p = 0; p < 2; p++) begin : g_subset
    logic signed [17:0] correlation;
    logic [11:0]        power;

    assign correlation = signed_product(product_i, code_i[p]) + signed_product(product_q, code_q[p]);
    assign power = 12'(energy(modulation, code_i[p][2:0])) + 12'(energy(modulation, code_q[p][2:0]));
    assign metric[p] = (correlation <<< 1) - 18'($signed({1'b0, power}));
  end

endmodule
