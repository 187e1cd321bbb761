// Reference for the proof of rtl/maa_acs.sv (scripts/acs_equiv.sh): the add-compare-select in its plain form, two sums
// and their difference
module maa_acs_reference #(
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

  // A tie keeps predecessor 0.
  assign difference = sum_1 - sum_0;
  assign select = ~difference[METRIC_W-1] & (difference != '0);

  assign metric_out = select ? sum_1 : sum_0;

endmodule
