// ============================================================================
// lane.v : block of the SLVT share tests, one SLVT cell in four
// ============================================================================

module vt_lane (clk, a, y);
  input clk;
  input a;
  output y;
  wire n1, n2, n3;
  BUFx2_ASAP7_75t_R b1 (.A(a), .Y(n1));
  \INVx1_ASAP7_75t_SL  \inv[0]  (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_L f1 (.CLK(clk), .D(n2), .QN(n3));
  INVx1_ASAP7_75t_R i2 (.A(n3), .Y(y));
  TAPCELL_ASAP7_75t_R tap_1 ();
endmodule
