// Two block buffers that put traceback output back into time order.
module viterbi_output_buffer #(
  parameter int BLOCK_LENGTH = 64,
  parameter int INDEX_WIDTH  = $clog2(BLOCK_LENGTH)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   write,
  input  logic                   write_buffer,
  input  logic [INDEX_WIDTH-1:0] write_index,
  input  logic                   write_bit,
  output logic [1:0]             full,
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic                   out_bit
);

  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(BLOCK_LENGTH - 1);

  logic                   read_buffer;
  logic [INDEX_WIDTH-1:0] read_index;
  logic                   transfer;

  // BUFFERS
  // Traceback writes a block from its last bit down to index 0, so index 0
  // completes it.
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic [BLOCK_LENGTH-1:0] bits;

    for (genvar index = 0; index < BLOCK_LENGTH; index++) begin : g_bit
      always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) bits[index] <= 1'b0;
        else if (write && write_buffer == buffer && write_index == index)
          bits[index] <= write_bit;
    end

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        full[buffer] <= 1'b0;
      else if (write && write_buffer == buffer && write_index == '0)
        full[buffer] <= 1'b1;
      else if (transfer && read_buffer == buffer && read_index == LAST_INDEX)
        full[buffer] <= 1'b0;
  end

  // OUTPUT STREAM
  assign out_valid = full[read_buffer];
  assign out_bit   = read_buffer ? g_buffer[1].bits[read_index] : g_buffer[0].bits[read_index];
  assign transfer  = out_valid && out_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_buffer <= 1'b0;
      read_index  <= '0;
    end else if (transfer) begin
      read_index <= (read_index == LAST_INDEX) ? '0 : read_index + 1'b1;
      if (read_index == LAST_INDEX) read_buffer <= ~read_buffer;
    end

endmodule
