// Two-flop synchroniser of the other domain's reset state, cleared by its own reset.
module fft_peer_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire peer_rst_n,
  output wire ready
);

  reg [1:0] stages;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      stages <= 2'b00;
    else
      stages <= {stages[0], peer_rst_n};

  assign ready = stages[1];

endmodule
