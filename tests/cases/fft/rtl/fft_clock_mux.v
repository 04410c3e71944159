// Core clock select between the functional clock and the stream clock.
module fft_clock_mux (
  input  wire clk_core,
  input  wire clk_io,
  input  wire select,
  output wire clock
);

  // A plain mux is enough because the select only changes while the core is in reset.
  assign clock = select ? clk_io : clk_core;

endmodule
