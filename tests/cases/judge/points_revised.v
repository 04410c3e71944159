module points (clk, a, b, c, y, z, w);
  input clk;
  input a;
  input b;
  input c;
  output y;
  output z;
  output w;
  wire d0, q0n, state_n, _05_, _06_, count;
  OR2x2_ASAP7_75t_R u1 (.A(a), .B(b), .Y(d0));
  DFFHQNx1_ASAP7_75t_R \data_q[3]$_DFFE_PN0P_  (.CLK(clk), .D(d0), .QN(q0n));
  INVx1_ASAP7_75t_R u2 (.A(q0n), .Y(y));
  DFFHQNx1_ASAP7_75t_R _123_ (.CLK(clk), .D(c), .QN(state_n));
  INVx1_ASAP7_75t_R u3 (.A(state_n), .Y(z));
  DFFHQNx1_ASAP7_75t_R _124_ (.CLK(clk), .D(_06_), .QN(_05_));
  INVx1_ASAP7_75t_R _125_ (.A(_05_), .Y(count));
  XOR2xp5_ASAP7_75t_R u4 (.A(count), .B(a), .Y(_06_));
  BUFx2_ASAP7_75t_R u5 (.A(count), .Y(w));
endmodule
