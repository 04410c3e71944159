// Traceback pointer that trains on one block and then decodes the block before.
module viterbi_traceback #(
  parameter int K            = 7,
  parameter int BLOCK_LENGTH = 64,
  parameter int BANKS        = 4,
  parameter int STATES       = 1 << (K - 1),
  parameter int WORD_WIDTH   = $clog2(BLOCK_LENGTH),
  parameter int BANK_WIDTH   = $clog2(BANKS)
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           step,
  input  logic                           start,
  input  logic [K-2:0]                   start_state,
  input  logic [BANK_WIDTH+WORD_WIDTH-1:0] start_position,   // {bank, word}
  input  logic [BANKS*STATES-1:0]        words,              // read data of every bank

  output logic                           read,
  output logic [BANK_WIDTH+WORD_WIDTH-1:0] read_position,
  output logic                           emit,
  output logic [WORD_WIDTH-1:0]          emit_index,
  output logic                           emit_bit,
  output logic                           emit_first          // this emission opens a block
);

  localparam int POSITION_WIDTH = BANK_WIDTH + WORD_WIDTH;

  logic                      active;          // reading one word a step
  logic                      decoding;        // in the second block
  logic [POSITION_WIDTH-1:0] position;        // next word to read
  logic                      last_read;
  logic                      last_decoding;
  logic [POSITION_WIDTH-1:0] last_position;
  logic [K-2:0]              state;
  logic [STATES-1:0]         word;

  assign read          = start || active;
  assign read_position = start ? start_position : position;

  // READ SEQUENCE
  // The pointer reads downwards from the start position to word 0 of that
  // block, then through the whole block before it, and stops.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      active   <= 1'b0;
      decoding <= 1'b0;
      position <= '0;
    end else if (step) begin
      if (start) begin
        active   <= 1'b1;
        decoding <= 1'b0;
        position <= start_position - 1'b1;
      end else if (active) begin
        position <= position - 1'b1;
        if (position[WORD_WIDTH-1:0] == '0) begin
          decoding <= 1'b1;
          if (decoding) active <= 1'b0;
        end
      end
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      last_read     <= 1'b0;
      last_decoding <= 1'b0;
      last_position <= '0;
    end else if (step) begin
      last_read     <= read;
      last_decoding <= active && decoding && !start;
      last_position <= read_position;
    end

  // STATE WALK
  // Read data arrives one step after its address. The decision of the current
  // state is the oldest bit of its predecessor.
  assign word = words[last_position[POSITION_WIDTH-1:WORD_WIDTH]*STATES +: STATES];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      state <= '0;
    else if (step) begin
      if (start)          state <= start_state;
      else if (last_read) state <= {state[K-3:0], word[state]};
    end

  // DECODED BITS
  // The newest bit of the state is the decoded bit of the word read last.
  assign emit       = last_decoding;
  assign emit_index = last_position[WORD_WIDTH-1:0];
  assign emit_bit   = state[K-2];
  assign emit_first = last_decoding && (last_position[WORD_WIDTH-1:0] == WORD_WIDTH'(BLOCK_LENGTH - 1));

endmodule
