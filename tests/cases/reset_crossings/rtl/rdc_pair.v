// Two reset domains passing a Gray count from a to b through two-flop synchronisers.
module rdc_pair #(
  parameter WIDTH = 2
) (
  input  wire             clk_a,
  input  wire             clk_b,
  input  wire             b_from_a,      // run domain b on clk_a
  input  wire             rst_a_n,
  input  wire             rst_b_n,
  input  wire             load,
  output wire [WIDTH-1:0] seen,
  output wire             ready
);

  // CLOCKS AND RESETS
  wire clock_b;
  wire a_rst_n;
  wire b_rst_n;

  assign clock_b = b_from_a ? clk_a : clk_b;

  rdc_reset_sync u_a_reset (.clk (clk_a),   .arst_n (rst_a_n), .ready (a_rst_n));
  rdc_reset_sync u_b_reset (.clk (clock_b), .arst_n (rst_b_n), .ready (b_rst_n));

  // PEER FLAGS
  reg [1:0] a_peer;                      // b out of reset, seen from a
  reg [1:0] b_peer;                      // a out of reset, seen from b

  always @(posedge clk_a or negedge a_rst_n)
    if (!a_rst_n)
      a_peer <= 2'b00;
    else
      a_peer <= {a_peer[0], b_rst_n};

  always @(posedge clock_b or negedge b_rst_n)
    if (!b_rst_n)
      b_peer <= 2'b00;
    else
      b_peer <= {b_peer[0], a_rst_n};

  // DOMAIN A
  reg  [WIDTH-1:0] count;
  reg  [WIDTH-1:0] gray;
  wire [WIDTH-1:0] count_next = count + 1'b1;

  always @(posedge clk_a or negedge a_rst_n)
    if (!a_rst_n) begin
      count <= {WIDTH{1'b0}};
      gray  <= {WIDTH{1'b0}};
    end else if (load && a_peer[1]) begin
      count <= count_next;
      gray  <= count_next ^ (count_next >> 1);
    end

  // DOMAIN B
  reg [WIDTH-1:0] sync1;
  reg [WIDTH-1:0] sync2;
  reg [WIDTH-1:0] result;

  always @(posedge clock_b or negedge b_rst_n)
    if (!b_rst_n) begin
      sync1  <= {WIDTH{1'b0}};
      sync2  <= {WIDTH{1'b0}};
      result <= {WIDTH{1'b0}};
    end else if (!b_peer[1]) begin
      sync1  <= {WIDTH{1'b0}};
      sync2  <= {WIDTH{1'b0}};
    end else begin
      sync1 <= gray;
      sync2 <= sync1;
      if (sync2 != result)
        result <= sync2;
    end

  assign seen  = result;
  assign ready = a_peer[1] && b_rst_n;

endmodule
