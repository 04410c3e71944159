// Multichannel streaming FFT with its own core clock domain.
module fft_top #(
  parameter CHANNELS       = 4,
  parameter POINTS         = 256,
  parameter WIDTH          = 16,
  parameter FIFO_DEPTH     = 16,
  parameter SRAM_MIN_DELAY = 64,         // feedback delays from this many steps use SRAM
  parameter REORDER_SRAM   = 1,
  parameter LOG_C          = $clog2(CHANNELS),
  parameter LOG_N          = $clog2(POINTS)
) (
  input  wire               clk_io,
  input  wire               clk_core,
  input  wire               rst_io_n,
  input  wire               rst_core_n,
  input  wire               core_clk_sel,

  input  wire               cfg_valid,
  output wire               cfg_ready,
  input  wire [1:0]         cfg_addr,
  input  wire [15:0]        cfg_data,

  input  wire               in_valid,
  output wire               in_ready,
  input  wire [WIDTH-1:0]   in_re,
  input  wire [WIDTH-1:0]   in_im,
  input  wire               in_last,

  output wire               out_valid,
  input  wire               out_ready,
  output wire [WIDTH-1:0]   out_re,
  output wire [WIDTH-1:0]   out_im,
  output wire [LOG_C-1:0]   out_channel,
  output wire [LOG_N-1:0]   out_index,
  output wire               out_last
);

  localparam CFG_BITS = 2 + LOG_N;
  localparam IN_BITS  = CFG_BITS + 1 + 2 * WIDTH;
  localparam OUT_BITS = 1 + LOG_N + LOG_C + 2 * WIDTH;

  // CLOCKS AND RESETS
  wire core_clock;
  wire io_rst_n;
  wire core_rst_n;
  wire io_peer_ready;                    // core out of reset, seen from io
  wire core_peer_ready;                  // io out of reset, seen from core

  fft_clock_mux u_clock_mux (
    .clk_core (clk_core),
    .clk_io   (clk_io),
    .select   (core_clk_sel),
    .clock    (core_clock)
  );

  fft_reset_sync u_io_reset   (.clk (clk_io),     .arst_n (rst_io_n),   .ready (io_rst_n));
  fft_reset_sync u_core_reset (.clk (core_clock), .arst_n (rst_core_n), .ready (core_rst_n));

  // Each side samples the other's reset through two flops of its own clock, so no
  // register of one domain sees the other's reset change between its edges.
  fft_peer_sync u_io_peer   (.clk (clk_io),     .rst_n (io_rst_n),   .peer_rst_n (core_rst_n), .ready (io_peer_ready));
  fft_peer_sync u_core_peer (.clk (core_clock), .rst_n (core_rst_n), .peer_rst_n (io_rst_n),   .ready (core_peer_ready));

  // CONFIGURATION
  reg               cfg_inverse;
  reg               cfg_truncate;
  reg [LOG_N-1:0]   cfg_scale;

  // The ready ports also take core_rst_n, so they fall at the instant of a core
  // reset, up to two cycles before the io side sees it. What the io side takes
  // in that gap is taken back here and cleared from the FIFOs.
  assign cfg_ready = io_peer_ready && core_rst_n;

  // UNDO OF REFUSED WRITES
  // A write is taken on the io side's own view of the core. When that view falls,
  // the writes of the two cycles before it were refused at the port, so the
  // registers go back to their values from before those cycles.
  localparam HELD_BITS = CFG_BITS;

  wire [HELD_BITS-1:0] cfg_now = {cfg_scale, cfg_truncate, cfg_inverse};
  reg  [HELD_BITS-1:0] cfg_last;
  reg  [HELD_BITS-1:0] cfg_before;
  reg                  io_peer_last;
  wire                 cfg_undo = io_peer_last && !io_peer_ready;

  always @(posedge clk_io or negedge io_rst_n)
    if (!io_rst_n) begin
      cfg_last     <= {HELD_BITS{1'b0}};
      cfg_before   <= {HELD_BITS{1'b0}};
      io_peer_last <= 1'b0;
    end else begin
      cfg_last     <= cfg_now;
      cfg_before   <= cfg_last;
      io_peer_last <= io_peer_ready;
    end

  always @(posedge clk_io or negedge io_rst_n)
    if (!io_rst_n) begin
      cfg_inverse  <= 1'b0;
      cfg_truncate <= 1'b0;
      cfg_scale    <= {LOG_N{1'b1}};
    end else if (cfg_undo) begin
      {cfg_scale, cfg_truncate, cfg_inverse} <= cfg_before;
    end else if (cfg_valid && io_peer_ready) begin
      case (cfg_addr)
        2'd0: begin
          cfg_inverse  <= cfg_data[0];
          cfg_truncate <= cfg_data[1];
        end
        2'd1: cfg_scale <= cfg_data[LOG_N-1:0];
        default: ;
      endcase
    end

  // INPUT FIFO
  wire               in_full;
  wire               core_in_empty;
  wire               core_in_pop;
  wire [IN_BITS-1:0] core_in_data;

  wire in_open = io_peer_ready && !in_full;

  assign in_ready = in_open && core_rst_n;

  fft_async_fifo #(.DATA_BITS(IN_BITS), .DEPTH(FIFO_DEPTH)) u_in_fifo (
    .wr_clk   (clk_io),
    .wr_rst_n (io_rst_n),
    .wr_clear (!io_peer_ready),
    .wr_push  (in_valid && in_open),
    .wr_data  ({cfg_scale, cfg_truncate, cfg_inverse, in_last, in_im, in_re}),
    .wr_full  (in_full),
    .rd_clk   (core_clock),
    .rd_rst_n (core_rst_n),
    .rd_clear (!core_peer_ready),
    .rd_pop   (core_in_pop),
    .rd_data  (core_in_data),
    .rd_empty (core_in_empty)
  );

  // CORE
  wire                core_out_full;
  wire                core_out_push;
  wire [OUT_BITS-1:0] core_out_data;

  fft_core #(
    .CHANNELS       (CHANNELS),
    .POINTS         (POINTS),
    .WIDTH          (WIDTH),
    .SRAM_MIN_DELAY (SRAM_MIN_DELAY),
    .REORDER_SRAM   (REORDER_SRAM)
  ) u_core (
    .clk      (core_clock),
    .rst_n    (core_rst_n),
    .io_ready (core_peer_ready),
    .in_empty (core_in_empty),
    .in_data  (core_in_data),
    .in_pop   (core_in_pop),
    .out_full (core_out_full),
    .out_push (core_out_push),
    .out_data (core_out_data)
  );

  // OUTPUT FIFO
  wire out_empty;
  wire out_open = io_peer_ready && !out_empty;

  assign out_valid = out_open && core_rst_n;

  fft_async_fifo #(.DATA_BITS(OUT_BITS), .DEPTH(FIFO_DEPTH)) u_out_fifo (
    .wr_clk   (core_clock),
    .wr_rst_n (core_rst_n),
    .wr_clear (!core_peer_ready),
    .wr_push  (core_out_push),
    .wr_data  (core_out_data),
    .wr_full  (core_out_full),
    .rd_clk   (clk_io),
    .rd_rst_n (io_rst_n),
    .rd_clear (!io_peer_ready),
    .rd_pop   (out_open && out_ready),
    .rd_data  ({out_last, out_index, out_channel, out_im, out_re}),
    .rd_empty (out_empty)
  );

endmodule
