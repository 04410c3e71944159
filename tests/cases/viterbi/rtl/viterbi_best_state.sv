// Pipelined search for the state with the smallest path metric.
module viterbi_best_state #(
  parameter int K            = 7,
  parameter int METRIC_WIDTH = 8,
  parameter int STATES       = 1 << (K - 1)
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       step,
  input  logic [STATES*METRIC_WIDTH-1:0] metrics,
  output logic [K-2:0]               best_state   // of the metrics K/2 steps ago
);

  localparam int W     = METRIC_WIDTH;
  localparam int S     = K - 1;
  localparam int NODES = 2 * STATES - 1;

  // COMPARISON TREE
  // A register follows every second level and the root, which makes K/2
  // stages. Nodes are numbered as a heap with the root at 0 and state s at leaf
  // STATES-1+s. A node keeps its left child on a tie, so the lowest state wins.
  logic [NODES*W-1:0] node_metric;
  logic [NODES*S-1:0] node_state;

  for (genvar leaf = 0; leaf < STATES; leaf++) begin : g_leaf
    assign node_metric[(STATES-1+leaf)*W +: W] = metrics[leaf*W +: W];
    assign node_state[(STATES-1+leaf)*S +: S]  = S'(leaf);
  end

  for (genvar node = 0; node < STATES - 1; node++) begin : g_node
    localparam int LEFT   = 2 * node + 1;
    localparam int RIGHT  = 2 * node + 2;
    localparam int HEIGHT = S - ($clog2(node + 2) - 1);

    logic         pick_right;
    logic [W-1:0] metric;
    logic [S-1:0] state;

    assign pick_right = node_metric[RIGHT*W +: W] < node_metric[LEFT*W +: W];
    assign metric     = pick_right ? node_metric[RIGHT*W +: W] : node_metric[LEFT*W +: W];
    assign state      = pick_right ? node_state[RIGHT*S +: S]  : node_state[LEFT*S +: S];

    if (HEIGHT % 2 == 0 || node == 0) begin : g_register
      logic [W-1:0] metric_q;
      logic [S-1:0] state_q;

      always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
          metric_q <= '0;
          state_q  <= '0;
        end else if (step) begin
          metric_q <= metric;
          state_q  <= state;
        end

      assign node_metric[node*W +: W] = metric_q;
      assign node_state[node*S +: S]  = state_q;
    end else begin : g_wire
      assign node_metric[node*W +: W] = metric;
      assign node_state[node*S +: S]  = state;
    end
  end

  assign best_state = node_state[S-1:0];

endmodule
