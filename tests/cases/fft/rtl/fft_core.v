// Channel-interleaved radix-2^2 SDF pipeline with frame control and output reorder.
module fft_core #(
  parameter CHANNELS       = 4,
  parameter POINTS         = 256,
  parameter WIDTH          = 16,
  parameter SRAM_MIN_DELAY = 64,
  parameter REORDER_SRAM   = 1,
  parameter LOG_C          = $clog2(CHANNELS),
  parameter LOG_N          = $clog2(POINTS),
  parameter CFG_BITS       = 2 + LOG_N,
  parameter IN_BITS        = CFG_BITS + 1 + 2 * WIDTH,
  parameter OUT_BITS       = 1 + LOG_N + LOG_C + 2 * WIDTH
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                io_ready,      // stream side out of reset, else flush

  input  wire                in_empty,
  input  wire [IN_BITS-1:0]  in_data,       // {config, last, im, re}
  output wire                in_pop,

  input  wire                out_full,
  output wire                out_push,
  output wire [OUT_BITS-1:0] out_data       // {last, index, channel, im, re}
);

  localparam SLOT_BITS  = LOG_C + LOG_N;
  localparam FRAME      = CHANNELS * POINTS;
  localparam POS_BITS   = SLOT_BITS + 2;
  localparam STAGES     = LOG_N;

  // PIPELINE LATENCIES
  // Every point of the pipeline advances on the same step, so the slot seen at a
  // point is the feed slot minus that point's latency in steps.
  function integer delay_of;
    input integer stage;
    begin
      delay_of = FRAME >> (stage + 1);
    end
  endfunction

  function integer has_twiddle;
    input integer stage;
    begin
      has_twiddle = (stage % 2 == 1 && stage < STAGES - 1) ? 1 : 0;
    end
  endfunction

  function integer latency_in;
    input integer stage;
    integer       j;
    begin
      latency_in = 1;
      for (j = 0; j < stage; j = j + 1)
        latency_in = latency_in + delay_of(j) + 1 + 2 * has_twiddle(j);
    end
  endfunction

  function [POS_BITS-1:0] start_of;
    input integer latency;
    begin
      start_of = {POS_BITS{1'b0}} - latency[POS_BITS-1:0];
    end
  endfunction

  localparam REORDER_LATENCY = latency_in(STAGES);
  localparam OUT_LATENCY     = REORDER_LATENCY + FRAME + 1;

  // FRAME CONTROL
  wire                step;
  wire [POS_BITS-1:0] feed_pos;
  wire [POS_BITS-1:0] out_pos;
  reg                 padding;
  reg  [3:0]          real_frame;
  reg  [CFG_BITS-1:0] frame_cfg [0:3];
  integer             f;

  wire [SLOT_BITS-1:0] feed_slot  = feed_pos[SLOT_BITS-1:0];
  wire [1:0]           feed_frame = feed_pos[POS_BITS-1:SLOT_BITS];
  wire [SLOT_BITS-1:0] out_slot   = out_pos[SLOT_BITS-1:0];
  wire [1:0]           out_frame  = out_pos[POS_BITS-1:SLOT_BITS];

  wire                at_start  = feed_slot == {SLOT_BITS{1'b0}};
  wire                at_end    = feed_slot == {SLOT_BITS{1'b1}};
  wire                pending   = |real_frame;
  wire [CFG_BITS-1:0] in_cfg    = in_data[IN_BITS-1:IN_BITS-CFG_BITS];
  wire                in_last   = in_data[2*WIDTH];

  // A frame starts from data, or from zeros while older frames still need pushing
  // out. Once started it runs to its end and is padded with zeros after in_last.
  assign step   = io_ready && !out_full && (padding || !in_empty || (at_start && pending));
  assign in_pop = step && !padding && !in_empty;

  fft_position #(.BITS(POS_BITS), .START(start_of(0))) u_feed_pos (
    .clk (clk), .rst_n (rst_n), .step (step), .value (feed_pos)
  );

  fft_position #(.BITS(POS_BITS), .START(start_of(OUT_LATENCY))) u_out_pos (
    .clk (clk), .rst_n (rst_n), .step (step), .value (out_pos)
  );

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      padding    <= 1'b0;
      real_frame <= 4'b0000;
      for (f = 0; f < 4; f = f + 1)
        frame_cfg[f] <= {CFG_BITS{1'b0}};
    end else if (!io_ready) begin
      padding    <= padding || !at_start;
      real_frame <= 4'b0000;
    end else if (step) begin
      if (at_end)
        padding <= 1'b0;
      else if ((at_start && in_empty) || (in_pop && in_last))
        padding <= 1'b1;

      if (at_start) begin
        real_frame[feed_frame] <= !in_empty;
        frame_cfg[feed_frame]  <= in_empty ? {CFG_BITS{1'b0}} : in_cfg;
      end

      if (out_slot == {SLOT_BITS{1'b1}})
        real_frame[out_frame] <= 1'b0;
    end

  // INPUT REGISTER
  // The inverse transform swaps re and im on the way in and out.
  wire                feed_inverse = at_start ? in_cfg[0] : frame_cfg[feed_frame][0];
  reg  [WIDTH-1:0]    x_re, x_im;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      x_re <= {WIDTH{1'b0}};
      x_im <= {WIDTH{1'b0}};
    end else if (step) begin
      if (padding || in_empty) begin
        x_re <= {WIDTH{1'b0}};
        x_im <= {WIDTH{1'b0}};
      end else if (feed_inverse) begin
        x_re <= in_data[2*WIDTH-1:WIDTH];
        x_im <= in_data[WIDTH-1:0];
      end else begin
        x_re <= in_data[WIDTH-1:0];
        x_im <= in_data[2*WIDTH-1:WIDTH];
      end
    end

  // BUTTERFLY STAGES
  wire [WIDTH-1:0] stage_re [0:STAGES];
  wire [WIDTH-1:0] stage_im [0:STAGES];

  assign stage_re[0] = x_re;
  assign stage_im[0] = x_im;

  genvar s;
  generate
    for (s = 0; s < STAGES; s = s + 1) begin : g_stage
      localparam DEPTH = delay_of(s);

      wire [POS_BITS-1:0] bf_pos;
      wire [1:0]          bf_frame = bf_pos[POS_BITS-1:SLOT_BITS];
      wire [WIDTH-1:0]    bf_re, bf_im;

      fft_position #(.BITS(POS_BITS), .START(start_of(latency_in(s)))) u_pos (
        .clk (clk), .rst_n (rst_n), .step (step), .value (bf_pos)
      );

      fft_butterfly #(
        .WIDTH     (WIDTH),
        .DEPTH     (DEPTH),
        .SLOT_BITS (SLOT_BITS),
        .ROTATE    (s % 2),
        .USE_SRAM  (DEPTH >= SRAM_MIN_DELAY)
      ) u_butterfly (
        .clk      (clk),
        .rst_n    (rst_n),
        .step     (step),
        .slot     (bf_pos[SLOT_BITS-1:0]),
        .scale    (frame_cfg[bf_frame][2+s]),
        .truncate (frame_cfg[bf_frame][1]),
        .in_re    (stage_re[s]),
        .in_im    (stage_im[s]),
        .out_re   (bf_re),
        .out_im   (bf_im)
      );

      if (has_twiddle(s) == 1) begin : g_twiddle
        localparam SPAN = POINTS >> (s - 1);

        wire [POS_BITS-1:0] tw_pos;
        wire [1:0]          tw_frame = tw_pos[POS_BITS-1:SLOT_BITS];

        fft_position #(.BITS(POS_BITS), .START(start_of(latency_in(s) + DEPTH + 1))) u_pos (
          .clk (clk), .rst_n (rst_n), .step (step), .value (tw_pos)
        );

        fft_twiddle #(.WIDTH(WIDTH), .SPAN(SPAN)) u_twiddle (
          .clk      (clk),
          .rst_n    (rst_n),
          .step     (step),
          .index    (tw_pos[LOG_C +: $clog2(SPAN)]),
          .truncate (frame_cfg[tw_frame][1]),
          .in_re    (bf_re),
          .in_im    (bf_im),
          .out_re   (stage_re[s+1]),
          .out_im   (stage_im[s+1])
        );
      end else begin : g_direct
        assign stage_re[s+1] = bf_re;
        assign stage_im[s+1] = bf_im;
      end
    end
  endgenerate

  // OUTPUT REORDER
  localparam [POS_BITS-1:0] REORDER_START = start_of(REORDER_LATENCY);

  wire [SLOT_BITS:0]   reorder_pos;
  wire [2*WIDTH-1:0]   natural;

  fft_position #(.BITS(SLOT_BITS + 1), .START(REORDER_START[SLOT_BITS:0])) u_reorder_pos (
    .clk (clk), .rst_n (rst_n), .step (step), .value (reorder_pos)
  );

  fft_reorder #(
    .LOG_C     (LOG_C),
    .LOG_N     (LOG_N),
    .DATA_BITS (2 * WIDTH),
    .USE_SRAM  (REORDER_SRAM)
  ) u_reorder (
    .clk      (clk),
    .rst_n    (rst_n),
    .step     (step),
    .slot     (reorder_pos),
    .in_data  ({stage_im[STAGES], stage_re[STAGES]}),
    .out_data (natural)
  );

  // OUTPUT
  wire [2*WIDTH-1:0]  result  = frame_cfg[out_frame][0] ? {natural[WIDTH-1:0], natural[2*WIDTH-1:WIDTH]} : natural;

  assign out_push = step && real_frame[out_frame];
  assign out_data = {out_slot == {SLOT_BITS{1'b1}}, out_slot[SLOT_BITS-1:LOG_C], out_slot[LOG_C-1:0], result};

endmodule
