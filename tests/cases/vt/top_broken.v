// ============================================================================
// top_broken.v : top of the SLVT share tests with behavioural code
// ============================================================================

module vt_top (clk, a, y0, y1);
  input clk;
  input a;
  output y0, y1;
  reg r;
  always @(posedge clk) r <= a;
  vt_lane u_lane0 (.clk(clk), .a(a), .y(y0));
  vt_lane u_lane1 (.clk(clk), .a(y0), .y(y1));
endmodule
