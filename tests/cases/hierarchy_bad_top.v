// Eight lanes, twelve SRAMs and a few cells of its own, placed by hierarchy_bad_databases.tcl
module r2m_top (a, y);
  input a;
  output y;

  wire n1;

  BUFx2_ASAP7_75t_R buf1 (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_R buf2 (.A(n1), .Y(y));

  r2m_lane u_lane0 ();
  r2m_lane u_lane1 ();
  r2m_lane u_lane2 ();
  r2m_lane u_lane3 ();
  r2m_lane u_lane4 ();
  r2m_lane u_lane5 ();
  r2m_lane u_lane6 ();
  r2m_lane u_lane7 ();

  fakeram7_64x256 sram0 ();
  fakeram7_64x256 sram1 ();
  fakeram7_64x256 sram2 ();
  fakeram7_64x256 sram3 ();
  fakeram7_64x256 sram4 ();
  fakeram7_64x256 sram5 ();
  fakeram7_64x256 sram6 ();
  fakeram7_64x256 sram7 ();
  fakeram7_64x256 sram8 ();
  fakeram7_64x256 sram9 ();
  fakeram7_64x256 sram10 ();
  fakeram7_64x256 sram11 ();
endmodule
