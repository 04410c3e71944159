module pair (clk, a, b, y, z);
  input clk;
  input a;
  input b;
  output y;
  output z;
  wire qn;
  AND2x2_ASAP7_75t_R u1 (.A(a), .B(b), .Y(y));
  DFFHQNx1_ASAP7_75t_R \r0$_DFF_P_  (.CLK(clk), .D(y), .QN(qn));
  INVx1_ASAP7_75t_R u2 (.A(qn), .Y(z));
endmodule
