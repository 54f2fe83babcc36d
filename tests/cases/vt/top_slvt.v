// ============================================================================
// top_slvt.v : top of the SLVT share tests over the limit
// ============================================================================

module vt_top (clk, a, y0, y1);
  input clk;
  input a;
  output y0, y1;
  vt_lane u_lane0 (.clk(clk), .a(a), .y(y0));
  vt_lane u_lane1 (.clk(clk), .a(y0), .y(y1));
  BUFx2_ASAP7_75t_SL b1 (.A(a), .Y());
  BUFx2_ASAP7_75t_SL b2 (.A(a), .Y());
  BUFx2_ASAP7_75t_SL b3 (.A(a), .Y());
endmodule
