// A lane of mostly SLVT cells, for the Vt and utilization checks
module r2m_lane (a, y);
  input a;
  output y;

  wire n1, n2, n3, n4, n5, n6, n7, n8, n9;

  INVx1_ASAP7_75t_SL inv1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL inv2 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_SL inv3 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_SL buf4 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_SL buf5 (.A(n4), .Y(n5));
  BUFx2_ASAP7_75t_SL buf6 (.A(n5), .Y(n6));
  INVx1_ASAP7_75t_R inv7 (.A(n6), .Y(n7));
  INVx1_ASAP7_75t_R inv8 (.A(n7), .Y(n8));
  BUFx2_ASAP7_75t_L buf9 (.A(n8), .Y(n9));
  BUFx2_ASAP7_75t_L buf10 (.A(n9), .Y(y));
endmodule
