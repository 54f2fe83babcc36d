// ============================================================================
// gated_lane.v : receive clock gate held closed in test mode
// ============================================================================

module ohp_lane (core_clk,
    core_srst_n,
    rx_clk,
    tx_clk,
    scan_en,
    test_mode,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input core_clk;
 input core_srst_n;
 input rx_clk;
 input tx_clk;
 input scan_en;
 input test_mode;
 input [1:0] data_in;
 output data_out;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire scan_in_chain_0;
 wire core_q0;
 wire core_q1;
 wire core_q1_hold;
 wire core_q2;
 wire core_q2_bar;
 wire core_q3;
 wire core_d;
 wire rx_gclk;
 wire rx_enable;
 wire rx_q0;
 wire rx_q1;
 wire rx_q2;
 wire tx_clk_bar;
 wire tx_clk_leaf;
 wire tx_q0;
 wire tx_q1;
 wire enable_buffered;
 wire scan_out_port_0;

 BUFx2_ASAP7_75t_R scan_in_0_buffer (.A(scan_in[0]),
    .Y(scan_in_chain_0));
 BUFx2_ASAP7_75t_R scan_en_buffer (.A(scan_en),
    .Y(enable_buffered));
 AND2x2_ASAP7_75t_R data_gate (.A(data_in[0]),
    .B(core_srst_n),
    .Y(core_d));
 SDFHx1_ASAP7_75t_R \core_reg[0]$_DFF_P_  (.CLK(core_clk),
    .QN(core_q0),
    .D(core_d),
    .SE(enable_buffered),
    .SI(scan_in_chain_0));
 SDFHx1_ASAP7_75t_L \core_reg[1]$_DFF_P_  (.CLK(core_clk),
    .QN(core_q1),
    .D(core_q0),
    .SE(enable_buffered),
    .SI(core_q0));
 HB1xp67_ASAP7_75t_R hold1 (.A(core_q1),
    .Y(core_q1_hold));
 SDFHx2_ASAP7_75t_SL \core_reg[2]$_DFF_P_  (.CLK(core_clk),
    .QN(core_q2),
    .D(core_q1),
    .SE(scan_en),
    .SI(core_q1_hold));
 INVx1_ASAP7_75t_R scan_inverter (.A(core_q2),
    .Y(core_q2_bar));
 SDFHx1_ASAP7_75t_R \core_reg[3]$_DFF_P_  (.CLK(core_clk),
    .QN(core_q3),
    .D(core_q2),
    .SE(scan_en),
    .SI(core_q2_bar));
 BUFx2_ASAP7_75t_R scan_out_0_buffer (.A(core_q3),
    .Y(scan_out_port_0));
 OR2x2_ASAP7_75t_R rx_enable_gate (.A(data_in[1]),
    .B(1'b0),
    .Y(rx_enable));
 ICGx1_ASAP7_75t_R rx_clock_gate (.CLK(rx_clk),
    .ENA(rx_enable),
    .GCLK(rx_gclk),
    .SE(1'b0));
 SDFHx1_ASAP7_75t_R \rx_reg[0]$_DFF_P_  (.CLK(rx_gclk),
    .QN(rx_q0),
    .D(data_in[1]),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \u_sync.stage1$_DFF_P_  (.CLK(rx_gclk),
    .QN(rx_q1),
    .D(rx_q0),
    .SE(scan_en),
    .SI(rx_q0));
 SDFHx1_ASAP7_75t_R \u_sync.stage2$_DFF_P_  (.CLK(rx_gclk),
    .QN(rx_q2),
    .D(rx_q1),
    .SE(scan_en),
    .SI(rx_q1));
 BUFx2_ASAP7_75t_R scan_out_1_buffer (.A(rx_q2),
    .Y(scan_out[1]));
 CKINVDCx5p33_ASAP7_75t_R tx_clock_root (.A(tx_clk),
    .Y(tx_clk_bar));
 CKINVDCx5p33_ASAP7_75t_R tx_clock_leaf (.A(tx_clk_bar),
    .Y(tx_clk_leaf));
 SDFHx1_ASAP7_75t_R \tx_reg[0]$_DFF_P_  (.CLK(tx_clk_leaf),
    .QN(tx_q0),
    .D(core_q3),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R \tx_reg[1]$_DFF_P_  (.CLK(tx_clk_leaf),
    .QN(tx_q1),
    .D(tx_q0),
    .SE(scan_en),
    .SI(tx_q0));
 DFFASRHQNx1_ASAP7_75t_R \u_reset.capture1  (.CLK(core_clk),
    .D(1'b1),
    .QN(),
    .RESETN(core_srst_n),
    .SETN(1'b1));
 assign scan_out[0] = scan_out_port_0;
 assign scan_out[2] = tx_q1;
 assign data_out = tx_q1;
endmodule
