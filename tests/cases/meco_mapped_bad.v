// Mapped patch of the metal-only ECO cases that drops the inversion of b
module cone (cut_0, cut_1, next_0);
  input cut_0, cut_1;
  output next_0;
  wire new_n4;
  INVx1_ASAP7_75t_R g0 (.A(cut_0), .Y(new_n4));
  XOR2x1_ASAP7_75t_R g1 (.A(cut_1), .B(cut_0), .Y(next_0));
endmodule
