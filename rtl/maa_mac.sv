// Shared multiplier datapath: eight signed 16x16 lanes with 40-bit accumulators
module maa_mac (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [2:0]        owner,
  input  logic [4*8*16-1:0] client_a,
  input  logic [4*8*16-1:0] client_b,
  input  logic [4*8*2-1:0]  client_op,
  output logic [8*40-1:0]   acc
);

  localparam logic [1:0] OP_HOLD = 2'd0;
  localparam logic [1:0] OP_LOAD = 2'd1;
  localparam logic [1:0] OP_SUB  = 2'd3;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic        [1:0]  op_in;
    logic signed [15:0] a_in;
    logic signed [15:0] b_in;
    logic        [1:0]  op_operand;
    logic signed [15:0] a_operand;
    logic signed [15:0] b_operand;
    logic        [1:0]  op_product;
    logic signed [31:0] product;
    logic signed [39:0] product_wide;
    logic signed [39:0] sum;

    // operand select, owners 4 to 7 hold every lane
    assign a_in = client_a[128*owner[1:0] + 16*lane +: 16];
    assign b_in = client_b[128*owner[1:0] + 16*lane +: 16];
    assign op_in = owner[2] ? OP_HOLD : client_op[16*owner[1:0] + 2*lane +: 2];

    // operation pipeline
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        op_operand <= OP_HOLD;
        op_product <= OP_HOLD;
      end else begin
        op_operand <= op_in;
        op_product <= op_operand;
      end
    end

    // operands and product
    always_ff @(posedge clk) begin
      a_operand <= a_in;
      b_operand <= b_in;
      product <= a_operand * b_operand;
    end

    assign product_wide = 40'(product);

    // accumulate
    // Subtract adds the inverted product with a carry in, and load clears the
    // old value, so the operation sits one gate ahead of the carry chain. The
    // upper 16 bits are added for both carries and selected, so that the
    // 40-bit add meets the cycle with plain ripple adders.
    logic        subtract;
    logic        keep;
    logic [39:0] base;
    logic [39:0] addend;
    logic [24:0] lower;
    logic [15:0] upper_carry;
    logic [15:0] upper_plain;

    assign subtract = (op_product == OP_SUB);
    assign keep = (op_product != OP_LOAD);
    assign base = keep ? acc[40*lane +: 40] : 40'd0;
    assign addend = subtract ? ~product_wide : product_wide;
    assign lower = 25'(base[23:0]) + 25'(addend[23:0]) + 25'(subtract);
    assign upper_plain = base[39:24] + addend[39:24];
    assign upper_carry = base[39:24] + addend[39:24] + 16'd1;
    assign sum = {lower[24] ? upper_carry : upper_plain, lower[23:0]};

    always_ff @(posedge clk) begin
      if (op_product != OP_HOLD) begin
        acc[40*lane +: 40] <= sum;
      end
    end
  end

endmodule
