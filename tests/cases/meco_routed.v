// Routed base of the metal-only ECO cases: scan flip-flops, a buffer and one spare cluster
module ibc_search(clk, a, b, scan_en, scan_in, y);
  input clk;
  input [1:0] a;
  input b;
  input scan_en;
  input scan_in;
  output y;
  wire n1, n2, q0n, q1n, net7, spare_c000_low;
  NAND2x1_ASAP7_75t_R g1 (.A(a[0]), .B(a[1]), .Y(n1));
  SDFHx1_ASAP7_75t_L \r0$_DFF_P_  (.CLK(clk), .D(n1), .SE(scan_en), .SI(scan_in), .QN(q0n));
  BUFx2_ASAP7_75t_R rebuffer1 (.A(q0n), .Y(net7));
  NAND2x1_ASAP7_75t_R g2 (.A(net7), .B(b), .Y(n2));
  SDFHx1_ASAP7_75t_L \r1$_DFF_P_  (.CLK(clk), .D(n2), .SE(scan_en), .SI(q0n), .QN(q1n));
  INVx1_ASAP7_75t_R g3 (.A(q1n), .Y(y));
  TIELOx1_ASAP7_75t_R spare_c000_tielo_0 (.L(spare_c000_low));
  INVx1_ASAP7_75t_R spare_c000_inv_0 (.A(spare_c000_low));
  NAND2x1_ASAP7_75t_R spare_c000_nand2_0 (.A(spare_c000_low), .B(spare_c000_low));
  NOR2x1_ASAP7_75t_R spare_c000_nor2_0 (.A(spare_c000_low), .B(spare_c000_low));
  XOR2x1_ASAP7_75t_R spare_c000_xor2_0 (.A(spare_c000_low), .B(spare_c000_low));
  DFFHQNx1_ASAP7_75t_R spare_c000_dffhqn_0 (.CLK(clk), .D(spare_c000_low));
endmodule
