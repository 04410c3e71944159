// Reset synchroniser, asserted asynchronously and released on the clock.
module viterbi_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) stages <= 2'b00;
    else        stages <= {stages[0], 1'b1};

  assign rst_n_sync = stages[1];

endmodule
