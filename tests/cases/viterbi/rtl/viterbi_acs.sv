// Add-compare-select of one trellis state.
module viterbi_acs #(
  parameter int METRIC_WIDTH = 8,
  parameter int BRANCH_WIDTH = 4
) (
  input  logic [METRIC_WIDTH-1:0] metric0,   // predecessor with oldest bit 0
  input  logic [METRIC_WIDTH-1:0] metric1,   // predecessor with oldest bit 1
  input  logic [BRANCH_WIDTH-1:0] branch0,
  input  logic [BRANCH_WIDTH-1:0] branch1,
  input  logic                    normalize,
  output logic [METRIC_WIDTH-1:0] metric_next,
  output logic                    decision
);

  localparam int W = METRIC_WIDTH;

  logic [W-1:0] base0, base1;
  logic [W:0]   sum0, sum1;
  logic [W-1:0] path0, path1;

  // NORMALISATION
  // Every metric has its MSB set when normalize is high, so clearing the MSB
  // subtracts half the range from all states alike.
  assign base0 = {metric0[W-1] & ~normalize, metric0[W-2:0]};
  assign base1 = {metric1[W-1] & ~normalize, metric1[W-2:0]};

  // ADD AND SATURATE
  assign sum0  = {1'b0, base0} + (W+1)'(branch0);
  assign sum1  = {1'b0, base1} + (W+1)'(branch1);
  assign path0 = sum0[W] ? {W{1'b1}} : sum0[W-1:0];
  assign path1 = sum1[W] ? {W{1'b1}} : sum1[W-1:0];

  // COMPARE AND SELECT
  assign decision    = path1 < path0;
  assign metric_next = decision ? path1 : path0;

endmodule
