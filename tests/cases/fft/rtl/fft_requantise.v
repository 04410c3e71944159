// Butterfly result back to WIDTH bits, halved with rounding, then saturated.
module fft_requantise #(
  parameter WIDTH = 16
) (
  input  wire signed [WIDTH:0]   value,
  input  wire                    scale,
  input  wire                    truncate,
  output wire        [WIDTH-1:0] result
);

  localparam [WIDTH-1:0] MAX = {1'b0, {(WIDTH-1){1'b1}}};
  localparam [WIDTH-1:0] MIN = {1'b1, {(WIDTH-1){1'b0}}};

  // Halving a difference of full-scale inputs can still round up to +2^(WIDTH-1).
  wire [WIDTH+1:0] rounded = {value[WIDTH], value} + {{(WIDTH+1){1'b0}}, !truncate};
  wire [WIDTH:0]   halved  = rounded[WIDTH+1:1];
  wire [WIDTH:0]   wide    = scale ? halved : value;

  wire over  = !wide[WIDTH] &&  wide[WIDTH-1];
  wire under =  wide[WIDTH] && !wide[WIDTH-1];

  assign result = over ? MAX : under ? MIN : wide[WIDTH-1:0];

endmodule
