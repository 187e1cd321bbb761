// Radix-4 Booth multiplier of one datapath lane, product negated on request
module maa_mac_multiplier (
  input  logic signed [15:0] a,
  input  logic signed [15:0] b,
  input  logic               negate,
  output logic signed [31:0] product
);

  // Every row is sign-extended by inverting its top bit, and the constant
  // below adds back -2^16 for each row, so the adder tree sees no sign bits.
  localparam logic [31:0] SIGN_CORRECTION = 32'haaab0000;

  logic [16:0] recoded;
  logic [31:0] row [8];
  logic [31:0] carry_in;

  assign recoded = {b, 1'b0};

  always_comb begin
    carry_in = '0;
    for (int k = 0; k < 8; k++) begin
      logic [2:0]  digit;
      logic        one;
      logic        two;
      logic        minus;
      logic [16:0] multiple;

      // digit recoding
      digit = recoded[2*k +: 3];
      one = digit[1] ^ digit[0];
      two = (digit == 3'b100) || (digit == 3'b011);

      // A zero digit with the sign set gives all ones plus a carry, which is
      // zero again, so negate needs no special case.
      minus = digit[2] ^ negate;

      // partial product
      multiple = ({17{one}} & {a[15], a}) | ({17{two}} & {a, 1'b0});
      multiple = multiple ^ {17{minus}};
      row[k] = 32'({~multiple[16], multiple[15:0]}) << (2*k);
      carry_in[2*k] = minus;
    end
  end

  assign product = SIGN_CORRECTION + carry_in
                 + row[0] + row[1] + row[2] + row[3] + row[4] + row[5] + row[6] + row[7];

endmodule
