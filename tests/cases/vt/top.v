// ============================================================================
// top.v : top of the SLVT share tests, two blocks and a memory
// ============================================================================

module vt_top (clk, a, y0, y1);
  input clk;
  input a;
  output y0, y1;
  wire n;
  assign y1 = n;
  vt_lane u_lane0 (.clk(clk), .a(a), .y(y0));
  vt_lane u_lane1 (.clk(clk), .a(y0), .y(n));
  BUFx2_ASAP7_75t_R b_top (.A(a), .Y());
  DFFHQNx1_ASAP7_75t_R f_top (.CLK(clk), .D(a), .QN());
  fakeram7_256x32 u_mem (.clk(clk), .ce_in(a), .we_in(1'b0), .addr_in(8'h00), .wd_in({32{a}}), .rd_out());
  FILLERxp5_ASAP7_75t_R fill_1 ();
endmodule
