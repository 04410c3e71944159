// Static selection between the main and the alternate clock.
module viterbi_clock_mux (
  input  logic clk,
  input  logic clk_alt,
  input  logic clk_sel,
  output logic clk_out
);

  assign clk_out = clk_sel ? clk_alt : clk;

endmodule
