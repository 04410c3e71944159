// Gray-pointer asynchronous FIFO with two-flop pointer synchronisers.
module fft_async_fifo #(
  parameter DATA_BITS = 32,
  parameter DEPTH     = 16
) (
  input  wire                 wr_clk,
  input  wire                 wr_rst_n,
  input  wire                 wr_clear,
  input  wire                 wr_push,
  input  wire [DATA_BITS-1:0] wr_data,
  output wire                 wr_full,

  input  wire                 rd_clk,
  input  wire                 rd_rst_n,
  input  wire                 rd_clear,
  input  wire                 rd_pop,
  output wire [DATA_BITS-1:0] rd_data,
  output wire                 rd_empty
);

  localparam ADDR_BITS = $clog2(DEPTH);

  reg  [DATA_BITS-1:0] memory [0:DEPTH-1];
  reg  [ADDR_BITS:0]   wr_binary;
  reg  [ADDR_BITS:0]   wr_gray;
  reg  [ADDR_BITS:0]   wr_sync1;           // read pointer, first stage
  reg  [ADDR_BITS:0]   wr_sync2;
  wire [ADDR_BITS:0]   wr_binary_next = wr_binary + 1'b1;
  reg  [ADDR_BITS:0]   rd_binary;
  reg  [ADDR_BITS:0]   rd_gray;
  reg  [ADDR_BITS:0]   rd_sync1;           // write pointer, first stage
  reg  [ADDR_BITS:0]   rd_sync2;
  wire [ADDR_BITS:0]   rd_binary_next = rd_binary + 1'b1;

  // WRITE SIDE

  assign wr_full = wr_gray == {~wr_sync2[ADDR_BITS:ADDR_BITS-1], wr_sync2[ADDR_BITS-2:0]};

  always @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) begin
      wr_binary <= {(ADDR_BITS+1){1'b0}};
      wr_gray   <= {(ADDR_BITS+1){1'b0}};
      wr_sync1  <= {(ADDR_BITS+1){1'b0}};
      wr_sync2  <= {(ADDR_BITS+1){1'b0}};
    end else if (wr_clear) begin
      wr_binary <= {(ADDR_BITS+1){1'b0}};
      wr_gray   <= {(ADDR_BITS+1){1'b0}};
      wr_sync1  <= {(ADDR_BITS+1){1'b0}};
      wr_sync2  <= {(ADDR_BITS+1){1'b0}};
    end else begin
      wr_sync1 <= rd_gray;
      wr_sync2 <= wr_sync1;
      if (wr_push && !wr_full) begin
        wr_binary <= wr_binary_next;
        wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
      end
    end

  // The words have no reset, because the read side takes them at its own edges
  // and a clear from the write side's reset would reach it between them.
  always @(posedge wr_clk)
    if (wr_push && !wr_full && !wr_clear)
      memory[wr_binary[ADDR_BITS-1:0]] <= wr_data;

  // READ SIDE
  assign rd_empty = rd_gray == rd_sync2;
  assign rd_data  = memory[rd_binary[ADDR_BITS-1:0]];

  always @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n) begin
      rd_binary <= {(ADDR_BITS+1){1'b0}};
      rd_gray   <= {(ADDR_BITS+1){1'b0}};
      rd_sync1  <= {(ADDR_BITS+1){1'b0}};
      rd_sync2  <= {(ADDR_BITS+1){1'b0}};
    end else if (rd_clear) begin
      rd_binary <= {(ADDR_BITS+1){1'b0}};
      rd_gray   <= {(ADDR_BITS+1){1'b0}};
      rd_sync1  <= {(ADDR_BITS+1){1'b0}};
      rd_sync2  <= {(ADDR_BITS+1){1'b0}};
    end else begin
      rd_sync1 <= wr_gray;
      rd_sync2 <= rd_sync1;
      if (rd_pop && !rd_empty) begin
        rd_binary <= rd_binary_next;
        rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
      end
    end

endmodule
