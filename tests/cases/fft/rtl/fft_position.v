// Step counter holding the frame slot seen at one pipeline point.
module fft_position #(
  parameter BITS = 8,
  parameter [BITS-1:0] START = {BITS{1'b0}}
) (
  input  wire            clk,
  input  wire            rst_n,
  input  wire            step,
  output reg  [BITS-1:0] value
);

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      value <= START;
    else if (step)
      value <= value + 1'b1;

endmodule
