module audit_barred_cell (clk, d, q);
  input clk;
  input d;
  output q;
  wire clk_leaf;
  wire d_held;
  wire d_late;
  wire qn;

  BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk), .Y(clk_leaf));
  BUFx2_ASAP7_75t_L hold1 (.A(d), .Y(d_held));
  HB1xp67_ASAP7_75t_R hold2 (.A(d_held), .Y(d_late));
  DFFHQNx1_ASAP7_75t_R q_reg (.CLK(clk_leaf), .D(d_late), .QN(qn));
  INVx2_ASAP7_75t_R output1 (.A(qn), .Y(q));
  fakeregfile_64x64 u_bins ();
  TAPCELL_ASAP7_75t_R TAP_0 ();
  TAPCELL_ASAP7_75t_R TAP_1 ();
  DECAPx2_ASAP7_75t_R FILLER_0 ();
  FILLER_ASAP7_75t_R FILLER_1 ();
  FILLERxp5_ASAP7_75t_L FILLER_2 ();
endmodule
