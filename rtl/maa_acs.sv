// One add-compare-select: modulo metrics, decided by the sign of the difference
module maa_acs #(
  parameter int METRIC_W = 20,
  parameter int BRANCH_W = 18
) (
  input  logic [METRIC_W-1:0]        metric_0,
  input  logic [METRIC_W-1:0]        metric_1,
  input  logic signed [BRANCH_W-1:0] branch_0,
  input  logic signed [BRANCH_W-1:0] branch_1,
  output logic [METRIC_W-1:0]        metric_out,
  output logic                       select
);

  logic [METRIC_W-1:0] sum_0;
  logic [METRIC_W-1:0] sum_1;
  logic [METRIC_W-1:0] difference;

  assign sum_0 = metric_0 + METRIC_W'(branch_0);
  assign sum_1 = metric_1 + METRIC_W'(branch_1);

  // The difference sum_1 - sum_0, modulo 2^METRIC_W, taken straight from the four operands as
  // metric_1 + branch_1 + ~metric_0 + ~branch_0 + 2: two carry-save stages, each of which takes one
  // of the two ones in its carry's free lowest bit, and a single carry-propagate adder. The select
  // thus waits for one carry chain instead of the two of the sums and their difference.
  logic [METRIC_W-1:0] operand_b;
  logic [METRIC_W-1:0] operand_c;
  logic [METRIC_W-1:0] operand_d;
  logic [METRIC_W-1:0] save_1;
  logic [METRIC_W-1:0] carry_1;
  logic [METRIC_W-1:0] save_2;
  logic [METRIC_W-1:0] carry_2;

  assign operand_b = METRIC_W'(branch_1);
  assign operand_c = ~metric_0;
  assign operand_d = ~METRIC_W'(branch_0);
  assign save_1 = metric_1 ^ operand_b ^ operand_c;
  assign carry_1 = {(metric_1[METRIC_W-2:0] & operand_b[METRIC_W-2:0])
                  | (metric_1[METRIC_W-2:0] & operand_c[METRIC_W-2:0])
                  | (operand_b[METRIC_W-2:0] & operand_c[METRIC_W-2:0]), 1'b1};
  assign save_2 = save_1 ^ carry_1 ^ operand_d;
  assign carry_2 = {(save_1[METRIC_W-2:0] & carry_1[METRIC_W-2:0])
                  | (save_1[METRIC_W-2:0] & operand_d[METRIC_W-2:0])
                  | (carry_1[METRIC_W-2:0] & operand_d[METRIC_W-2:0]), 1'b1};
  assign difference = save_2 + carry_2;

  // A tie keeps predecessor 0.
  assign select = ~difference[METRIC_W-1] & (difference != '0);

  assign metric_out = select ? sum_1 : sum_0;

endmodule
