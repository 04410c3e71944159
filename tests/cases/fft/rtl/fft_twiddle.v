// Twiddle multiplier between radix-2^2 stages, two steps of latency.
module fft_twiddle #(
  parameter WIDTH     = 16,
  parameter SPAN      = 256             // block length of the stage's BF2I
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 step,
  input  wire [$clog2(SPAN)-1:0] index,     // bin position within the block
  input  wire                 truncate,
  input  wire [WIDTH-1:0]     in_re,
  input  wire [WIDTH-1:0]     in_im,
  output reg  [WIDTH-1:0]     out_re,
  output reg  [WIDTH-1:0]     out_im
);

  localparam PRODUCT = 2 * WIDTH;

  // TWIDDLE LOOKUP
  wire [WIDTH-1:0] tw_re, tw_im;

  fft_twiddle_rom #(.SPAN(SPAN), .WIDTH(WIDTH)) u_rom (
    .index (index),
    .re    (tw_re),
    .im    (tw_im)
  );

  // PRODUCTS
  wire signed [PRODUCT-1:0] rr = $signed(in_re) * $signed(tw_re);
  wire signed [PRODUCT-1:0] ii = $signed(in_im) * $signed(tw_im);
  wire signed [PRODUCT-1:0] ri = $signed(in_re) * $signed(tw_im);
  wire signed [PRODUCT-1:0] ir = $signed(in_im) * $signed(tw_re);

  reg signed [PRODUCT:0] acc_re, acc_im;
  reg                    acc_truncate;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      acc_re       <= {(PRODUCT+1){1'b0}};
      acc_im       <= {(PRODUCT+1){1'b0}};
      acc_truncate <= 1'b0;
    end else if (step) begin
      acc_re       <= {rr[PRODUCT-1], rr} - {ii[PRODUCT-1], ii};
      acc_im       <= {ri[PRODUCT-1], ri} + {ir[PRODUCT-1], ir};
      acc_truncate <= truncate;
    end

  // ROUND AND SATURATE
  // Twiddles carry WIDTH-1 fraction bits, so the sum is shifted back by WIDTH-1.
  localparam [PRODUCT:0] HALF_LSB = {{(PRODUCT+1-(WIDTH-1)){1'b0}}, 1'b1, {(WIDTH-2){1'b0}}};

  wire signed [PRODUCT:0] rounded_re = acc_re + (acc_truncate ? {(PRODUCT+1){1'b0}} : HALF_LSB);
  wire signed [PRODUCT:0] rounded_im = acc_im + (acc_truncate ? {(PRODUCT+1){1'b0}} : HALF_LSB);
  wire signed [WIDTH+1:0] shifted_re = rounded_re[PRODUCT:WIDTH-1];
  wire signed [WIDTH+1:0] shifted_im = rounded_im[PRODUCT:WIDTH-1];

  function [WIDTH-1:0] saturate;
    input signed [WIDTH+1:0] value;
    begin
      if (value > $signed({3'b000, {(WIDTH-1){1'b1}}}))
        saturate = {1'b0, {(WIDTH-1){1'b1}}};
      else if (value < $signed({3'b111, {(WIDTH-1){1'b0}}}))
        saturate = {1'b1, {(WIDTH-1){1'b0}}};
      else
        saturate = value[WIDTH-1:0];
    end
  endfunction

  wire [WIDTH-1:0] saturated_re = saturate(shifted_re);
  wire [WIDTH-1:0] saturated_im = saturate(shifted_im);

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_re <= {WIDTH{1'b0}};
      out_im <= {WIDTH{1'b0}};
    end else if (step) begin
      out_re <= saturated_re;
      out_im <= saturated_im;
    end

endmodule
