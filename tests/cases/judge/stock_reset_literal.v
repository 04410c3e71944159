module pair (clk, rst_n, set_n, a, b, y, z);
  input clk;
  input rst_n;
  input set_n;
  input a;
  input b;
  output y;
  output z;
  wire q0n, x, d1, q1n;
  DFFHQNx1_ASAP7_75t_R \r0$_DFF_P_  (.CLK(clk), .D(a), .QN(q0n));
  INVx1_ASAP7_75t_R v1 (.A(q0n), .Y(y));
  NAND2xp5_ASAP7_75t_R v2 (.A(b), .B(a), .Y(x));
  INVx1_ASAP7_75t_R v3 (.A(x), .Y(d1));
  DFFASRHQNx1_ASAP7_75t_R \ctl.binary[1]$_DFF_PN0_  (.CLK(clk), .D(d1), .QN(q1n), .RESETN(rst_n), .SETN(1'b1));
  INVx1_ASAP7_75t_R v5 (.A(q1n), .Y(z));
endmodule
