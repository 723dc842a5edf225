module vt_mix_leaf (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_L u_inv (.A(n1), .Y(y));
endmodule

module vt_mix_slvt (clk, a, b, q);
  input clk;
  input a;
  input b;
  output q;
  wire y0;
  wire y1;
  wire d;
  vt_mix_leaf u_leaf0 (.a(a), .b(b), .y(y0));
  vt_mix_leaf u_leaf1 (.a(b), .b(a), .y(y1));
  AND2x2_ASAP7_75t_R u_and (.A(y0), .B(y1), .Y(d));
  DFFHQNx1_ASAP7_75t_L \q_reg  (.CLK(clk), .D(d), .QN(q));
endmodule
