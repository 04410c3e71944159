// Reset synchroniser that asserts asynchronously and releases on the local clock.
module rdc_reset_sync (
  input  wire clk,
  input  wire arst_n,
  output wire ready
);

  reg [1:0] stages;

  always @(posedge clk or negedge arst_n)
    if (!arst_n)
      stages <= 2'b00;
    else
      stages <= {stages[0], 1'b1};

  assign ready = stages[1];

endmodule
