// Simulation model of the fakeram7_64x21 single-port macro.
module fakeram7_64x21 (
  input  wire          clk,
  input  wire          ce_in,
  input  wire          we_in,
  input  wire [5:0]    addr_in,
  input  wire [20:0]   wd_in,
  output reg  [20:0]   rd_out
);

  reg [20:0] memory [0:63];
  reg [31:0] noise;
  integer    i;

  // Random start-up contents, so that a read before the first write cannot pass by luck.
  initial begin
    for (i = 0; i < 64; i = i + 1) begin
      noise     = $random;
      memory[i] = noise[20:0];
    end
    noise  = $random;
    rd_out = noise[20:0];
  end

  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      else
        rd_out <= memory[addr_in];
    end

endmodule
