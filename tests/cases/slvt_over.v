// Five cells, two of them SLVT: 40% against the 25% limit
module tobago_bpu (input a, output y);
  wire n1, n2, n3, n4;
  INVx1_ASAP7_75t_R   u_0 (.A(a),  .Y(n1));
  INVx1_ASAP7_75t_SL  u_1 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L   u_2 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_SL  u_3 (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_R   u_4 (.A(n4), .Y(y));
endmodule
