// Radix-2 single-delay-feedback butterfly with per-frame scaling and rounding.
module fft_butterfly #(
  parameter WIDTH      = 16,
  parameter DEPTH      = 64,            // feedback delay in steps
  parameter SLOT_BITS  = 10,
  parameter ROTATE     = 0,             // 1 for BF2II, which applies the -j factor
  parameter USE_SRAM   = 0
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 step,
  input  wire [SLOT_BITS-1:0] slot,
  input  wire                 scale,
  input  wire                 truncate,
  input  wire [WIDTH-1:0]     in_re,
  input  wire [WIDTH-1:0]     in_im,
  output reg  [WIDTH-1:0]     out_re,
  output reg  [WIDTH-1:0]     out_im
);

  localparam HALF_BIT = $clog2(DEPTH);

  // CONTROL
  wire second = slot[HALF_BIT];
  wire rotate;

  generate
    if (ROTATE != 0) begin : g_rotate
      assign rotate = slot[HALF_BIT+1] && second;
    end else begin : g_plain
      assign rotate = 1'b0;
    end
  endgenerate

  // DELAY LINE
  wire [2*WIDTH-1:0] delayed;
  wire [2*WIDTH-1:0] stored;

  fft_delay #(.DEPTH(DEPTH), .DATA_BITS(2*WIDTH), .USE_SRAM(USE_SRAM)) u_delay (
    .clk      (clk),
    .rst_n    (rst_n),
    .step     (step),
    .slot     (slot[HALF_BIT-1:0]),
    .in_data  (stored),
    .out_data (delayed)
  );

  // SUM AND DIFFERENCE
  wire signed [WIDTH:0] a_re = {delayed[WIDTH-1], delayed[WIDTH-1:0]};
  wire signed [WIDTH:0] a_im = {delayed[2*WIDTH-1], delayed[2*WIDTH-1:WIDTH]};
  wire signed [WIDTH:0] b_re = rotate ? {in_im[WIDTH-1], in_im} : {in_re[WIDTH-1], in_re};
  wire signed [WIDTH:0] b_im = rotate ? {in_re[WIDTH-1], in_re} : {in_im[WIDTH-1], in_im};

  wire signed [WIDTH:0] sum_re  = a_re + b_re;
  wire signed [WIDTH:0] diff_re = a_re - b_re;
  wire signed [WIDTH:0] sum_im  = rotate ? a_im - b_im : a_im + b_im;
  wire signed [WIDTH:0] diff_im = rotate ? a_im + b_im : a_im - b_im;

  wire [WIDTH-1:0] sum_re_q, sum_im_q, diff_re_q, diff_im_q;

  fft_requantise #(.WIDTH(WIDTH)) u_sum_re  (.value(sum_re),  .scale(scale), .truncate(truncate), .result(sum_re_q));
  fft_requantise #(.WIDTH(WIDTH)) u_sum_im  (.value(sum_im),  .scale(scale), .truncate(truncate), .result(sum_im_q));
  fft_requantise #(.WIDTH(WIDTH)) u_diff_re (.value(diff_re), .scale(scale), .truncate(truncate), .result(diff_re_q));
  fft_requantise #(.WIDTH(WIDTH)) u_diff_im (.value(diff_im), .scale(scale), .truncate(truncate), .result(diff_im_q));

  // First half: pass the stored differences on and keep the new input.
  // Second half: emit the sums and keep the differences.
  assign stored = second ? {diff_im_q, diff_re_q} : {in_im, in_re};

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_re <= {WIDTH{1'b0}};
      out_im <= {WIDTH{1'b0}};
    end else if (step) begin
      out_re <= second ? sum_re_q : delayed[WIDTH-1:0];
      out_im <= second ? sum_im_q : delayed[2*WIDTH-1:WIDTH];
    end

endmodule
