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
    logic        [7:0]  one_operand;
    logic        [7:0]  two_operand;
    logic        [7:0]  minus_operand;
    logic               load_product;
    logic               write_product;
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
    // Load and write are decoded into flops of their own, so that no compare
    // sits in front of the accumulator.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        op_operand <= OP_HOLD;
        load_product <= 1'b0;
        write_product <= 1'b0;
      end else begin
        op_operand <= op_in;
        load_product <= (op_operand == OP_LOAD);
        write_product <= (op_operand != OP_HOLD);
      end
    end

    // Booth digits
    // The b operand is recoded before its register, and a subtraction is
    // folded into the digit signs there, so the multiplier stage starts at
    // the partial products.
    logic [16:0] recoded;
    logic [7:0]  one_in;
    logic [7:0]  two_in;
    logic [7:0]  minus_in;

    assign recoded = {b_in, 1'b0};

    always_comb begin
      for (int k = 0; k < 8; k++) begin
        logic [2:0] digit;

        digit = recoded[2*k +: 3];
        one_in[k] = digit[1] ^ digit[0];
        two_in[k] = (digit == 3'b100) || (digit == 3'b011);

        // A zero digit with the sign set gives all ones plus a carry, which
        // is zero again, so a subtraction needs no special case.
        minus_in[k] = digit[2] ^ (op_in == OP_SUB);
      end
    end

    // operands and product
    // The accumulation is split at bit 16. The low half is added into the
    // product inside the multiplier's adder tree, a cycle ahead of the high
    // half, so neither carry chain crosses the whole 40 bits. The product
    // register keeps its value over a hold, which leaves its low half equal
    // to the low half of the accumulator.
    logic [15:0] offset;

    assign offset = (op_operand == OP_LOAD) ? 16'd0 : product[15:0];

    maa_mac_multiplier u_multiplier (
      .a      (a_operand),
      .one    (one_operand),
      .two    (two_operand),
      .minus  (minus_operand),
      .offset (offset),
      .product(product_next)
    );

    always_ff @(posedge clk) begin
      a_operand <= a_in;
      one_operand <= one_in;
      two_operand <= two_in;
      minus_operand <= minus_in;
      if (op_operand != OP_HOLD) begin
        product <= product_next;
      end
    end

    // accumulate high half
    logic [23:0] base;
    logic [23:0] upper;

    assign base = load_product ? 24'd0 : acc[40*lane + 16 +: 24];

    maa_mac_adder #(
      .WIDTH(24)
    ) u_upper (
      .a       (base),
      .b       ({{8{product[31]}}, product[31:16]}),
      .carry_in(1'b0),
      .sum     (upper)
    );

    assign sum = {upper, product[15:0]};

    always_ff @(posedge clk) begin
      if (write_product) begin
        acc[40*lane +: 40] <= sum;
      end
    end
  end

endmodule
