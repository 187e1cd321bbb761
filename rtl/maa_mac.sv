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
    logic signed [31:0] product_next;
    logic signed [31:0] product;
    logic signed [39:0] sum;

    // operand select, owners 4 to 7 hold every lane
    always_comb begin
      case (owner[1:0])
        2'd0: begin
          a_in = client_a[16*lane +: 16];
          b_in = client_b[16*lane +: 16];
          op_in = client_op[2*lane +: 2];
        end
        2'd1: begin
          a_in = client_a[128 + 16*lane +: 16];
          b_in = client_b[128 + 16*lane +: 16];
          op_in = client_op[16 + 2*lane +: 2];
        end
        2'd2: begin
          a_in = client_a[256 + 16*lane +: 16];
          b_in = client_b[256 + 16*lane +: 16];
          op_in = client_op[32 + 2*lane +: 2];
        end
        default: begin
          a_in = client_a[384 + 16*lane +: 16];
          b_in = client_b[384 + 16*lane +: 16];
          op_in = client_op[48 + 2*lane +: 2];
        end
      endcase
      if (owner[2]) begin
        op_in = OP_HOLD;
      end
    end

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
    // A subtraction negates the product inside the multiplier, so the
    // accumulate stage is a plain add.
    maa_mac_multiplier u_multiplier (
      .a      (a_operand),
      .b      (b_operand),
      .negate (op_operand == OP_SUB),
      .product(product_next)
    );

    always_ff @(posedge clk) begin
      a_operand <= a_in;
      b_operand <= b_in;
      product <= product_next;
    end

    // accumulate
    // The upper 16 bits are added for both carries and selected, so that the
    // 40-bit add meets the cycle with plain ripple adders.
    logic [39:0] base;
    logic [39:0] addend;
    logic [24:0] lower;
    logic [15:0] upper_carry;
    logic [15:0] upper_plain;

    assign base = (op_product == OP_LOAD) ? 40'd0 : acc[40*lane +: 40];
    assign addend = 40'(product);
    assign lower = 25'(base[23:0]) + 25'(addend[23:0]);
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
