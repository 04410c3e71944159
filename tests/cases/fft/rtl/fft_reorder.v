// In-place reorder from bit-reversed to natural bin order.
module fft_reorder #(
  parameter LOG_C     = 2,
  parameter LOG_N     = 8,
  parameter DATA_BITS = 32,
  parameter USE_SRAM  = 1
) (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   step,
  input  wire [LOG_C+LOG_N:0]   slot,      // input slot and frame parity
  input  wire [DATA_BITS-1:0]   in_data,
  output wire [DATA_BITS-1:0]   out_data   // natural order, one frame and one step later
);

  localparam SLOT_BITS = LOG_C + LOG_N;
  localparam HALF      = 1 << (SLOT_BITS - 1);

  // ADDRESSING
  // Even frames are stored at their arrival slot and odd frames at the bit-reversed
  // slot. Reading each address just before it is overwritten then yields the older
  // frame in natural order, so one frame of storage is enough.
  wire [LOG_N-1:0] bin = slot[SLOT_BITS-1:LOG_C];
  reg  [LOG_N-1:0] reversed;
  integer          b;

  always @* begin
    for (b = 0; b < LOG_N; b = b + 1)
      reversed[b] = bin[LOG_N-1-b];
  end

  wire [SLOT_BITS-1:0] address = slot[SLOT_BITS] ? {reversed, slot[LOG_C-1:0]} : slot[SLOT_BITS-1:0];
  wire                 bank    = address[0];

  // DEFERRED WRITE
  // Each sample is written one step after its address is read. Consecutive slots
  // alternate banks (channel bit 0), so the write never meets the read.
  reg                  pending;
  reg                  pending_bank;
  reg [SLOT_BITS-2:0]  pending_word;
  reg [DATA_BITS-1:0]  pending_data;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pending      <= 1'b0;
      pending_bank <= 1'b0;
      pending_word <= {(SLOT_BITS-1){1'b0}};
      pending_data <= {DATA_BITS{1'b0}};
    end else if (step) begin
      pending      <= 1'b1;
      pending_bank <= bank;
      pending_word <= address[SLOT_BITS-1:1];
      pending_data <= in_data;
    end

  // BANKS
  wire [DATA_BITS-1:0] bank_data [0:1];
  genvar               k;

  generate
    for (k = 0; k < 2; k = k + 1) begin : g_bank
      wire odd     = (k == 1);
      wire reading = step && (bank == odd);
      wire writing = step && pending && (pending_bank == odd);

      fft_memory #(.DEPTH(HALF), .DATA_BITS(DATA_BITS), .USE_SRAM(USE_SRAM)) u_memory (
        .clk        (clk),
        .rst_n      (rst_n),
        .read       (reading),
        .write      (writing),
        .address    (reading ? address[SLOT_BITS-1:1] : pending_word),
        .write_data (pending_data),
        .read_data  (bank_data[k])
      );
    end
  endgenerate

  assign out_data = bank_data[!slot[0]];

endmodule
