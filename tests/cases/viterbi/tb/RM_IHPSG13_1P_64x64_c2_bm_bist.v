// Behavioural model of the 64-word by 64-bit single-port SRAM macro.
module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [5:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [5:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  reg [63:0] memory [0:63];
  reg [63:0] read_data;
  integer    violations = 0;   // accesses outside the intended use

  assign A_DOUT = read_data;

  // Memory words start unknown, so a read of an unwritten word shows as X.
  always @(posedge A_CLK) begin
    if (A_DLY !== 1'b1 || A_BIST_EN !== 1'b0) begin
      violations = violations + 1;
      $display("%m: A_DLY must be tied to 1 and A_BIST_EN to 0 at %0t", $time);
    end
    if (A_MEN === 1'b1 && A_WEN === 1'b1 && A_REN === 1'b1) begin
      violations = violations + 1;
      $display("%m: read and write in one cycle at %0t", $time);
    end
    if (A_MEN === 1'b1 && (A_WEN === 1'bx || A_REN === 1'bx || ^A_ADDR === 1'bx)) begin
      violations = violations + 1;
      $display("%m: unknown control or address at %0t", $time);
    end

    if (A_MEN === 1'b1 && A_WEN === 1'b1) begin
      memory[A_ADDR] <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
      if (A_REN === 1'b1) read_data <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
    end else if (A_MEN === 1'b1 && A_REN === 1'b1) begin
      read_data <= memory[A_ADDR];
    end
  end

endmodule
