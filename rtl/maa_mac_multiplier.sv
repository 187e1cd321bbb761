// Radix-4 Booth multiplier of one datapath lane, on digits recoded a stage ahead
module maa_mac_multiplier (
  input  logic signed [15:0] a,
  input  logic        [7:0]  one,
  input  logic        [7:0]  two,
  input  logic        [7:0]  minus,
  input  logic        [15:0] offset,
  output logic signed [31:0] product
);

  // Every row is sign-extended by inverting its top bit, and the constant
  // below adds back -2^16 for each row, so the adder tree sees no sign bits.
  localparam logic [31:0] SIGN_CORRECTION = 32'haaab0000;

  logic [31:0] row [8];
  logic [31:0] carry_in;

  always_comb begin
    carry_in = '0;
    for (int k = 0; k < 8; k++) begin
      logic [16:0] multiple;

      multiple = ({17{one[k]}} & {a[15], a}) | ({17{two[k]}} & {a, 1'b0});
      multiple = multiple ^ {17{minus[k]}};
      row[k] = 32'({~multiple[16], multiple[15:0]}) << (2*k);
      carry_in[2*k] = minus[k];
    end
  end

  // The offset joins the same adder tree. A 16x16 product stays within
  // 2^30, so the 32-bit sum cannot wrap.
  assign product = SIGN_CORRECTION + carry_in + 32'(offset)
                 + row[0] + row[1] + row[2] + row[3] + row[4] + row[5] + row[6] + row[7];

endmodule
