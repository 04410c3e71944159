// Feedback delay line of a fixed number of pipeline steps.
module fft_delay #(
  parameter DEPTH     = 64,
  parameter DATA_BITS = 32,
  parameter USE_SRAM  = 0
) (
  input  wire                     clk,
  input  wire                     rst_n,
  input  wire                     step,
  input  wire [$clog2(DEPTH)-1:0] slot,       // step count modulo DEPTH
  input  wire [DATA_BITS-1:0]     in_data,
  output wire [DATA_BITS-1:0]     out_data    // in_data of DEPTH steps earlier
);

  localparam BITS = $clog2(DEPTH);

  generate
    if (USE_SRAM != 0) begin : g_banks
      // TWO ALTERNATING BANKS
      // Step t writes bank t%2 and reads the other bank one step ahead, for step t+1,
      // so neither single-port bank is read and written in the same cycle.
      localparam HALF = DEPTH / 2;

      wire                 odd          = slot[0];
      wire [BITS-2:0]      word         = slot[BITS-1:1];
      wire [BITS-2:0]      word_ahead   = odd ? word + 1'b1 : word;
      wire [DATA_BITS-1:0] even_data;
      wire [DATA_BITS-1:0] odd_data;

      fft_memory #(.DEPTH(HALF), .DATA_BITS(DATA_BITS), .USE_SRAM(1)) u_even (
        .clk        (clk),
        .rst_n      (rst_n),
        .read       (step && odd),
        .write      (step && !odd),
        .address    (odd ? word_ahead : word),
        .write_data (in_data),
        .read_data  (even_data)
      );

      fft_memory #(.DEPTH(HALF), .DATA_BITS(DATA_BITS), .USE_SRAM(1)) u_odd (
        .clk        (clk),
        .rst_n      (rst_n),
        .read       (step && !odd),
        .write      (step && odd),
        .address    (word),
        .write_data (in_data),
        .read_data  (odd_data)
      );

      assign out_data = odd ? odd_data : even_data;

    end else begin : g_shift
      reg [DATA_BITS-1:0] chain [0:DEPTH-1];
      integer             i;

      always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
          for (i = 0; i < DEPTH; i = i + 1)
            chain[i] <= {DATA_BITS{1'b0}};
        end else if (step) begin
          chain[0] <= in_data;
          for (i = 1; i < DEPTH; i = i + 1)
            chain[i] <= chain[i-1];
        end

      assign out_data = chain[DEPTH-1];
    end
  endgenerate

endmodule
