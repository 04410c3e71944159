module pair (clk, rst_n, set_n, a, b, y, z);
  input clk;
  input rst_n;
  input set_n;
  input a;
  input b;
  output y;
  output z;
  wire q0n, d1, q1n;
  DFFHQNx1_ASAP7_75t_R \r0$_DFF_P_  (.CLK(clk), .D(a), .QN(q0n));
  INVx1_ASAP7_75t_R u1 (.A(q0n), .Y(y));
  AND2x2_ASAP7_75t_R u2 (.A(a), .B(b), .Y(d1));
  DFFASRHQNx1_ASAP7_75t_R \ctl.gray[1]$_DFF_PN1_  (.CLK(clk), .D(d1), .QN(q1n), .RESETN(1'b1), .SETN(rst_n));
  INVx1_ASAP7_75t_R u4 (.A(q1n), .Y(z));
endmodule
