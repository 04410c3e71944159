// Simulation model of the fakeram7_256x32 single-port macro.
module fakeram7_256x32 (
  input  wire          clk,
  input  wire          ce_in,
  input  wire          we_in,
  input  wire [7:0]    addr_in,
  input  wire [31:0]   wd_in,
  output reg  [31:0]   rd_out
);

  reg [31:0] memory [0:255];
  reg [31:0] noise;
  integer    i;

  // Random start-up contents, so that a read before the first write cannot pass by luck.
  initial begin
    for (i = 0; i < 256; i = i + 1) begin
      noise     = $random;
      memory[i] = noise[31:0];
    end
    noise  = $random;
    rd_out = noise[31:0];
  end

  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      else
        rd_out <= memory[addr_in];
    end

endmodule
