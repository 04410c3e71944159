module pair (clk, a, b, en, y, z);
  input clk;
  input a;
  input b;
  input en;
  output y;
  output z;
  wire d0, q0n, d1, q1n, x;
  NAND2xp5_ASAP7_75t_R v1 (.A(b), .B(a), .Y(x));
  INVx1_ASAP7_75t_R v2 (.A(x), .Y(d0));
  DFFHQNx1_ASAP7_75t_R \r0$_DFF_P_  (.CLK(clk), .D(d0), .QN(q0n));
  XNOR2xp5_ASAP7_75t_R v3 (.A(q0n), .B(en), .Y(d1));
  DFFHQNx1_ASAP7_75t_R \r1$_DFF_P_  (.CLK(clk), .D(d1), .QN(q1n));
  INVx1_ASAP7_75t_R v4 (.A(q1n), .Y(y));
  wire q2n;
  DFFHQNx1_ASAP7_75t_R \r2$_DFF_P_  (.CLK(clk), .D(d0), .QN(q2n));
  INVx1_ASAP7_75t_R v5 (.A(q2n), .Y(z));
endmodule
