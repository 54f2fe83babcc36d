// ============================================================================
// lane.v : two-clock lane of the flat timing tests
// ============================================================================

module mini_lane (core_clk, rx_clk, d, q);
  input core_clk;
  input rx_clk;
  input d;
  output q;
  wire ck_core;
  wire ck_rx;
  wire n1;
  wire n2;
  wire unused;
  BUFx4_ASAP7_75t_R cb (.A(core_clk), .Y(ck_core));
  BUFx4_ASAP7_75t_R rb (.A(rx_clk), .Y(ck_rx));
  DFFHQNx1_ASAP7_75t_R rf (.CLK(ck_rx), .D(d), .QN(n1));
  DFFHQNx1_ASAP7_75t_R cf (.CLK(ck_core), .D(n1), .QN(n2));
  INVx2_ASAP7_75t_R inv (.A(n2), .Y(q));
  BUFx2_ASAP7_75t_R spare (.A(n1), .Y(unused));
endmodule
