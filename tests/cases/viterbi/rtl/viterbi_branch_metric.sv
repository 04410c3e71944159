// Branch metrics of the four code symbol pairs from two soft inputs.
module viterbi_branch_metric #(
  parameter int SOFT_WIDTH   = 3,
  parameter int BRANCH_WIDTH = SOFT_WIDTH + 1
) (
  input  logic [SOFT_WIDTH-1:0]     soft0,
  input  logic [SOFT_WIDTH-1:0]     soft1,
  input  logic                      invert0,
  input  logic                      invert1,
  output logic [4*BRANCH_WIDTH-1:0] metrics   // index {code0, code1}
);

  logic [SOFT_WIDTH-1:0] value0, value1;

  // SYMBOL POLARITY
  assign value0 = soft0 ^ {SOFT_WIDTH{invert0}};
  assign value1 = soft1 ^ {SOFT_WIDTH{invert1}};

  // DISTANCE TO EACH CODE PAIR
  // Offset binary: 0 is the most confident 0 and all ones the most confident 1,
  // so the distance to a 1 is the bitwise complement.
  for (genvar code = 0; code < 4; code++) begin : g_code
    localparam logic [1:0] CODE = 2'(code);
    logic [SOFT_WIDTH-1:0] distance0, distance1;
    assign distance0 = CODE[1] ? ~value0 : value0;
    assign distance1 = CODE[0] ? ~value1 : value1;
    assign metrics[code*BRANCH_WIDTH +: BRANCH_WIDTH] =
      BRANCH_WIDTH'(distance0) + BRANCH_WIDTH'(distance1);
  end

endmodule
