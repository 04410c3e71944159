// Single-port buffer in fakeram7 macros or flops, read data held until the next read.
module fft_memory #(
  parameter DEPTH     = 256,
  parameter DATA_BITS = 32,
  parameter USE_SRAM  = 1
) (
  input  wire                     clk,
  input  wire                     rst_n,
  input  wire                     read,
  input  wire                     write,
  input  wire [$clog2(DEPTH)-1:0] address,
  input  wire [DATA_BITS-1:0]     write_data,
  output wire [DATA_BITS-1:0]     read_data
);

  localparam ADDR_BITS = $clog2(DEPTH);

  generate
    if (USE_SRAM != 0) begin : g_sram
      // MACRO CHOICE
      localparam SMALL       = (DEPTH <= 64) && (DATA_BITS <= 21);
      localparam MACRO_DEPTH = SMALL ? 64 : 256;
      localparam MACRO_BITS  = SMALL ? 21 : 32;
      localparam MACRO_ADDR  = $clog2(MACRO_DEPTH);
      localparam MACROS      = (DEPTH + MACRO_DEPTH - 1) / MACRO_DEPTH;
      localparam SELECT_BITS = MACROS > 1 ? $clog2(MACROS) : 1;

      wire [MACRO_BITS-1:0]  macro_data [0:MACROS-1];
      wire [MACRO_ADDR-1:0]  macro_address;
      wire [SELECT_BITS-1:0] select;
      wire [MACRO_BITS-1:0]  padded_write;
      reg  [SELECT_BITS-1:0] last_select;
      reg                    last_read;
      reg  [DATA_BITS-1:0]   held;
      genvar                 m;

      if (MACRO_BITS > DATA_BITS) begin : g_pad
        assign padded_write = {{(MACRO_BITS-DATA_BITS){1'b0}}, write_data};
      end else begin : g_full
        assign padded_write = write_data;
      end

      if (MACROS > 1) begin : g_split
        assign select        = address[ADDR_BITS-1:MACRO_ADDR];
        assign macro_address = address[MACRO_ADDR-1:0];
      end else if (MACRO_ADDR > ADDR_BITS) begin : g_short
        assign select        = 1'b0;
        assign macro_address = {{(MACRO_ADDR-ADDR_BITS){1'b0}}, address};
      end else begin : g_single
        assign select        = 1'b0;
        assign macro_address = address;
      end

      for (m = 0; m < MACROS; m = m + 1) begin : g_macro
        localparam [SELECT_BITS-1:0] INDEX = m;
        wire enable = (read || write) && (select == INDEX);

        if (SMALL) begin : g_64x21
          fakeram7_64x21 u_ram (
            .clk     (clk),
            .ce_in   (enable),
            .we_in   (write),
            .addr_in (macro_address),
            .wd_in   (padded_write),
            .rd_out  (macro_data[m])
          );
        end else begin : g_256x32
          fakeram7_256x32 u_ram (
            .clk     (clk),
            .ce_in   (enable),
            .we_in   (write),
            .addr_in (macro_address),
            .wd_in   (padded_write),
            .rd_out  (macro_data[m])
          );
        end
      end

      // READ HOLD
      // The macro output is only valid in the cycle after a read, so it is captured
      // there and replayed while the pipeline stalls.
      wire [MACRO_BITS-1:0] fresh = macro_data[last_select];

      always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
          last_read   <= 1'b0;
          last_select <= {SELECT_BITS{1'b0}};
          held        <= {DATA_BITS{1'b0}};
        end else begin
          last_read <= read;
          if (read)
            last_select <= select;
          if (last_read)
            held <= fresh[DATA_BITS-1:0];
        end

      assign read_data = last_read ? fresh[DATA_BITS-1:0] : held;

    end else begin : g_flops
      reg [DATA_BITS-1:0] storage [0:DEPTH-1];
      reg [DATA_BITS-1:0] data_out;
      integer             i;

      always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
          for (i = 0; i < DEPTH; i = i + 1)
            storage[i] <= {DATA_BITS{1'b0}};
          data_out <= {DATA_BITS{1'b0}};
        end else begin
          if (write)
            storage[address] <= write_data;
          if (read)
            data_out <= storage[address];
        end

      assign read_data = data_out;
    end
  endgenerate

endmodule
