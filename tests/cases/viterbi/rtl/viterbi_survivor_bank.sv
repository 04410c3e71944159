// One bank of survivor memory on a single-port SRAM macro.
module viterbi_survivor_bank #(
  parameter int WIDTH      = 64,
  parameter int ADDR_WIDTH = 6
) (
  input  logic                  clk,
  input  logic                  write,
  input  logic                  read,
  input  logic [ADDR_WIDTH-1:0] address,
  input  logic [WIDTH-1:0]      write_data,
  output logic [WIDTH-1:0]      read_data
);

  localparam int MACRO_WIDTH      = 64;
  localparam int MACRO_ADDR_WIDTH = 6;

  logic [MACRO_WIDTH-1:0] macro_din;
  logic [MACRO_WIDTH-1:0] macro_dout;
  logic [MACRO_ADDR_WIDTH-1:0] macro_address;

  assign macro_din     = MACRO_WIDTH'(write_data);
  assign macro_address = MACRO_ADDR_WIDTH'(address);
  assign read_data     = macro_dout[WIDTH-1:0];

  // MACRO
  // A_DLY is tied high as the macro datasheet recommends. The BIST port is
  // unused and held idle.
  RM_IHPSG13_1P_64x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (write | read),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (macro_address),
    .A_DIN       (macro_din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({MACRO_WIDTH{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ({MACRO_ADDR_WIDTH{1'b0}}),
    .A_BIST_DIN  ({MACRO_WIDTH{1'b0}}),
    .A_BIST_BM   ({MACRO_WIDTH{1'b0}})
  );

endmodule
