module pair (clk, a, b, en, y, z);
  input clk;
  input a;
  input b;
  input en;
  output y;
  output z;
  wire d0, q0, d1, q1, n1;
  AND2x2_ASAP7_75t_R u1 (.A(a), .B(b), .Y(d0));
  DFFHQx4_ASAP7_75t_R \r0$_DFF_P_  (.CLK(clk), .D(d0), .Q(q0));
  XOR2xp5_ASAP7_75t_R u2 (.A(q0), .B(en), .Y(d1));
  DFFHQx4_ASAP7_75t_R \r1$_DFFE_PP_  (.CLK(clk), .D(d1), .Q(q1));
  INVx1_ASAP7_75t_R u3 (.A(q1), .Y(n1));
  INVx1_ASAP7_75t_R u4 (.A(n1), .Y(y));
  wire q2;
  DFFHQx4_ASAP7_75t_R \r2$_DFF_P_  (.CLK(clk), .D(d0), .Q(q2));
  BUFx2_ASAP7_75t_R u5 (.A(q2), .Y(z));
endmodule
