// ============================================================================
// lane_unrepaired.v : lane netlist from before hold repair
// ============================================================================

module ohp_lane (core_clk, sys_tx_valid, sys_rx_valid);
  input  core_clk;
  input  sys_tx_valid;
  output sys_rx_valid;

  wire valid_in;
  wire valid_q;

  BUFx2_ASAP7_75t_R input1 (.A(sys_tx_valid), .Y(valid_in));
  DFFHQNx1_ASAP7_75t_R valid_reg (.CLK(core_clk), .D(valid_in), .QN(valid_q));
  BUFx2_ASAP7_75t_R output2 (.A(valid_q), .Y(sys_rx_valid));
endmodule
