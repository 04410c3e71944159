// Soft-decision Viterbi decoder for a rate 1/2 convolutional code.
module viterbi_top #(
  parameter int K            = 7,
  parameter int POLY0        = 'o171,
  parameter int POLY1        = 'o133,
  parameter int METRIC_WIDTH = 8,
  parameter int BLOCK_LENGTH = 64     // traceback depth and bank depth, a power of 2
) (
  input  logic       clk,
  input  logic       clk_alt,
  input  logic       clk_sel,
  input  logic       rst_n,
  input  logic [3:0] cfg,

  input  logic       in_valid,
  output logic       in_ready,
  input  logic [2:0] in_soft0,
  input  logic [2:0] in_soft1,

  output logic       out_valid,
  input  logic       out_ready,
  output logic       out_bit
);

  localparam int STATES         = 1 << (K - 1);
  localparam int BANKS          = 4;
  localparam int WORD_WIDTH     = $clog2(BLOCK_LENGTH);
  localparam int POSITION_WIDTH = 2 + WORD_WIDTH;
  localparam int BRANCH_WIDTH   = 4;
  localparam int SEARCH_LATENCY = K / 2;   // register stages of the best-state search

  localparam logic [WORD_WIDTH-1:0] LAST_WORD = WORD_WIDTH'(BLOCK_LENGTH - 1);

  // CLOCK AND RESET
  logic core_clk;
  logic core_rst_n;

  viterbi_clock_mux u_clock_mux (
    .clk     (clk),
    .clk_alt (clk_alt),
    .clk_sel (clk_sel),
    .clk_out (core_clk)
  );

  viterbi_reset_sync u_reset_sync (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .rst_n_sync (core_rst_n)
  );

  // INPUT HANDSHAKE
  // A symbol is one trellis step. The input stalls only when traceback is about
  // to open a block in a buffer that the output has not drained yet.
  logic [1:0]            block;    // bank being written
  logic [WORD_WIDTH-1:0] word;     // word being written
  logic [1:0]            filled;   // completed blocks since reset, up to 2
  logic [1:0]            buffer_full;
  logic [1:0]            emit_first;
  logic                  stall;
  logic                  step;

  assign stall    = |(emit_first & buffer_full);
  assign in_ready = core_rst_n && !stall;
  assign step     = in_valid && in_ready;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      block  <= '0;
      word   <= '0;
      filled <= '0;
    end else if (step) begin
      word <= (word == LAST_WORD) ? '0 : word + 1'b1;
      if (word == LAST_WORD) begin
        block <= block + 1'b1;
        if (!filled[1]) filled <= filled + 1'b1;
      end
    end

  // BRANCH AND PATH METRICS
  logic [4*BRANCH_WIDTH-1:0]      branch_metrics;
  logic [STATES-1:0]              decisions;
  logic [STATES*METRIC_WIDTH-1:0] metrics;
  logic [K-2:0]                   best_state;

  viterbi_branch_metric #(
    .SOFT_WIDTH   (3),
    .BRANCH_WIDTH (BRANCH_WIDTH)
  ) u_branch_metric (
    .soft0   (in_soft0),
    .soft1   (in_soft1),
    .invert0 (cfg[0]),
    .invert1 (cfg[1]),
    .metrics (branch_metrics)
  );

  viterbi_path_metrics #(
    .K            (K),
    .POLY0        (POLY0),
    .POLY1        (POLY1),
    .METRIC_WIDTH (METRIC_WIDTH),
    .BRANCH_WIDTH (BRANCH_WIDTH)
  ) u_path_metrics (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .step           (step),
    .branch_metrics (branch_metrics),
    .metrics        (metrics),
    .decisions      (decisions)
  );

  viterbi_best_state #(
    .K            (K),
    .METRIC_WIDTH (METRIC_WIDTH)
  ) u_best_state (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .step       (step),
    .metrics    (metrics),
    .best_state (best_state)
  );

  // TRACEBACK
  // Block n is written to bank n mod 4. When it starts, the pointer of its
  // parity starts from the best state, which is that of a step SEARCH_LATENCY
  // before the end of block n-1. It reads block n-1 down to word 0 for training
  // and then decodes block n-2. Meanwhile the other pointer decodes block n-3,
  // so no bank is read and written at one step.
  logic                           start_allowed;
  logic [POSITION_WIDTH-1:0]      start_position;
  logic [1:0]                     pointer_read;
  logic [1:0][POSITION_WIDTH-1:0] read_position;
  logic [1:0]                     emit;
  logic [1:0][WORD_WIDTH-1:0]     emit_index;
  logic [1:0]                     emit_bit;
  logic [BANKS*STATES-1:0]        bank_words;

  assign start_allowed  = (word == '0) && filled[1];
  assign start_position = {block, word} - POSITION_WIDTH'(SEARCH_LATENCY + 1);

  for (genvar pointer = 0; pointer < 2; pointer++) begin : g_pointer
    logic start;

    assign start = start_allowed && (block[0] == pointer);

    viterbi_traceback #(
      .K            (K),
      .BLOCK_LENGTH (BLOCK_LENGTH),
      .BANKS        (BANKS)
    ) u_traceback (
      .clk            (core_clk),
      .rst_n          (core_rst_n),
      .step           (step),
      .start          (start),
      .start_state    (best_state),
      .start_position (start_position),
      .words          (bank_words),
      .read           (pointer_read[pointer]),
      .read_position  (read_position[pointer]),
      .emit           (emit[pointer]),
      .emit_index     (emit_index[pointer]),
      .emit_bit       (emit_bit[pointer]),
      .emit_first     (emit_first[pointer])
    );
  end

  // SURVIVOR MEMORY
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic                  write;
    logic [1:0]            read;
    logic [WORD_WIDTH-1:0] address;

    assign write = step && (block == bank);
    for (genvar pointer = 0; pointer < 2; pointer++) begin : g_read
      assign read[pointer] = pointer_read[pointer] &&
                             read_position[pointer][POSITION_WIDTH-1:WORD_WIDTH] == bank;
    end
    assign address = (block == bank) ? word :
                     read[1] ? read_position[1][WORD_WIDTH-1:0] : read_position[0][WORD_WIDTH-1:0];

    viterbi_survivor_bank #(
      .WIDTH      (STATES),
      .ADDR_WIDTH (WORD_WIDTH)
    ) u_bank (
      .clk        (core_clk),
      .write      (write),
      .read       (step && |read),
      .address    (address),
      .write_data (decisions),
      .read_data  (bank_words[bank*STATES +: STATES])
    );
  end

  // DECODED OUTPUT
  // The pointers never emit at the same step. Pointer 0 decodes the even
  // blocks and pointer 1 the odd ones, each into its own buffer.
  viterbi_output_buffer #(
    .BLOCK_LENGTH (BLOCK_LENGTH)
  ) u_output_buffer (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .write        (step && |emit),
    .write_buffer (emit[1]),
    .write_index  (emit[1] ? emit_index[1] : emit_index[0]),
    .write_bit    (emit[1] ? emit_bit[1] : emit_bit[0]),
    .full         (buffer_full),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_bit      (out_bit)
  );

endmodule
