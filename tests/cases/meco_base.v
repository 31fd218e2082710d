// Base of the metal-only ECO cases: r1 takes q0 | b
module ibc_search(clk, a, b, scan_en, scan_in, y);
  input clk;
  input [1:0] a;
  input b;
  input scan_en;
  input scan_in;
  output y;
  wire n1, n2, q0n, q1n;
  NAND2x1_ASAP7_75t_R g1 (.A(a[0]), .B(a[1]), .Y(n1));
  DFFHQNx1_ASAP7_75t_L \r0$_DFF_P_  (.CLK(clk), .D(n1), .QN(q0n));
  NAND2x1_ASAP7_75t_R g2 (.A(q0n), .B(b), .Y(n2));
  DFFHQNx1_ASAP7_75t_L \r1$_DFF_P_  (.CLK(clk), .D(n2), .QN(q1n));
  INVx1_ASAP7_75t_R g3 (.A(q1n), .Y(y));
endmodule
