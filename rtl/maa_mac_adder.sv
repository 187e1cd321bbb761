// Brent-Kung adder
// Synthesis maps every + to a Kogge-Stone adder, which is larger, so the wide
// adders that have time to spare use this one instead.
module maa_mac_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] generate_;
  logic [WIDTH-1:0] group_propagate;
  logic [WIDTH-1:0] group_generate;

  assign propagate = a ^ b;
  assign generate_ = a & b;

  always_comb begin
    group_propagate = propagate;
    group_generate = generate_;
    group_generate[0] = generate_[0] | (propagate[0] & carry_in);

    // up tree
    for (int level = 1; level <= LEVELS; level++) begin
      for (int j = 0; j < WIDTH; j++) begin
        if (j % (1 << level) == (1 << level) - 1) begin
          group_generate[j] = group_generate[j] | (group_propagate[j] & group_generate[j - (1 << (level - 1))]);
          group_propagate[j] = group_propagate[j] & group_propagate[j - (1 << (level - 1))];
        end
      end
    end

    // down tree
    for (int level = LEVELS; level > 0; level--) begin
      for (int j = 0; j < WIDTH; j++) begin
        if (j >= (1 << level) && j % (1 << level) == (1 << (level - 1)) - 1) begin
          group_generate[j] = group_generate[j] | (group_propagate[j] & group_generate[j - (1 << (level - 1))]);
          group_propagate[j] = group_propagate[j] & group_propagate[j - (1 << (level - 1))];
        end
      end
    end
  end

  assign sum = propagate ^ {group_generate[WIDTH-2:0], carry_in};

endmodule
