// ============================================================================
// top_unlinked.v : top with an undefined lane module
// ============================================================================

module mini_top (core_clk, rx_clk0, rx_clk1, d0, d1, q0, q1, qt);
  input core_clk;
  input rx_clk0;
  input rx_clk1;
  input d0;
  input d1;
  output q0;
  output q1;
  output qt;
  wire rx_clk1_buf;
  mini_lane_v2 u_lane0 (.core_clk(core_clk), .rx_clk(rx_clk0), .d(d0), .q(q0));
  mini_lane u_lane1 (.core_clk(core_clk), .rx_clk(rx_clk1_buf), .d(d1), .q(q1));
  BUFx4_ASAP7_75t_R u_rx1_buf (.A(rx_clk1), .Y(rx_clk1_buf));
  DFFHQNx1_ASAP7_75t_R u_top_ff (.CLK(core_clk), .D(q0), .QN(qt));
endmodule
