// Path metric registers and the add-compare-select array of the trellis.
module viterbi_path_metrics #(
  parameter int K            = 7,
  parameter int POLY0        = 'o171,
  parameter int POLY1        = 'o133,
  parameter int METRIC_WIDTH = 8,
  parameter int BRANCH_WIDTH = 4,
  parameter int STATES       = 1 << (K - 1)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      step,
  input  logic [4*BRANCH_WIDTH-1:0] branch_metrics,   // index {code0, code1}
  output logic [STATES*METRIC_WIDTH-1:0] metrics,
  output logic [STATES-1:0]         decisions
);

  localparam int W = METRIC_WIDTH;

  logic [STATES-1:0]   metric_msb;
  logic                normalize;

  assign normalize = &metric_msb;

  // STATES
  // A state holds the newest input bit at its MSB. Its two predecessors
  // differ in the oldest bit, which is the decision.
  for (genvar state = 0; state < STATES; state++) begin : g_state
    localparam int PRED0     = (state * 2) % STATES;
    localparam int PRED1     = PRED0 + 1;
    localparam int REGISTER0 = state * 2;
    localparam int REGISTER1 = REGISTER0 + 1;
    localparam int CODE0     = 2 * (^(REGISTER0 & POLY0)) + (^(REGISTER0 & POLY1));
    localparam int CODE1     = 2 * (^(REGISTER1 & POLY0)) + (^(REGISTER1 & POLY1));

    logic [W-1:0] metric;
    logic [W-1:0] metric_next;

    viterbi_acs #(
      .METRIC_WIDTH (W),
      .BRANCH_WIDTH (BRANCH_WIDTH)
    ) u_acs (
      .metric0     (metrics[PRED0*W +: W]),
      .metric1     (metrics[PRED1*W +: W]),
      .branch0     (branch_metrics[CODE0*BRANCH_WIDTH +: BRANCH_WIDTH]),
      .branch1     (branch_metrics[CODE1*BRANCH_WIDTH +: BRANCH_WIDTH]),
      .normalize   (normalize),
      .metric_next (metric_next),
      .decision    (decisions[state])
    );

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)    metric <= '0;
      else if (step) metric <= metric_next;

    assign metrics[state*W +: W] = metric;
    assign metric_msb[state]     = metric[W-1];
  end

endmodule
