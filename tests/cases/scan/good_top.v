// ============================================================================
// good_top.v : two lanes and the top's own three chains
// ============================================================================

module hochtor_ohp (core_clk,
    core_rst_n,
    rx_clk0,
    rx_clk1,
    tx_clk,
    apb_clk,
    scan_en,
    test_mode,
    line_rx0_data,
    line_rx1_data,
    irq,
    scan_in,
    scan_out);
 input core_clk;
 input core_rst_n;
 input rx_clk0;
 input rx_clk1;
 input tx_clk;
 input apb_clk;
 input scan_en;
 input test_mode;
 input [1:0] line_rx0_data;
 input [1:0] line_rx1_data;
 output irq;
 input [8:0] scan_in;
 output [8:0] scan_out;

 wire core_clk_leaf;
 wire scan_en_buffered;
 wire lane1_scan_in0;
 wire lane1_scan_out2;
 wire lane0_data_out;
 wire lane1_data_out;
 wire top_q0;
 wire top_q1;
 wire top_q1_hold;
 wire tx_q0;
 wire apb_q0;
 wire apb_q1;
 wire apb_q1_bar;
 wire [7:0] trace_address;
 wire [31:0] trace_write;
 wire [31:0] trace_read;

 BUFx4_ASAP7_75t_R core_clock_buffer (.A(core_clk),
    .Y(core_clk_leaf));
 BUFx2_ASAP7_75t_R scan_en_buffer (.A(scan_en),
    .Y(scan_en_buffered));
 ohp_lane u_lane0 (.core_clk(core_clk_leaf),
    .core_srst_n(core_rst_n),
    .rx_clk(rx_clk0),
    .tx_clk(tx_clk),
    .scan_en(scan_en_buffered),
    .test_mode(test_mode),
    .data_in(line_rx0_data),
    .data_out(lane0_data_out),
    .scan_in({scan_in[2],
    scan_in[1],
    scan_in[0]}),
    .scan_out({scan_out[2],
    scan_out[1],
    scan_out[0]}));
 BUFx2_ASAP7_75t_R scan_in_3_buffer (.A(scan_in[3]),
    .Y(lane1_scan_in0));
 ohp_lane u_lane1 (.core_clk(core_clk_leaf),
    .core_srst_n(core_rst_n),
    .rx_clk(rx_clk1),
    .tx_clk(tx_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .data_in(line_rx1_data),
    .data_out(lane1_data_out),
    .scan_in({scan_in[5],
    scan_in[4],
    lane1_scan_in0}),
    .scan_out({lane1_scan_out2,
    scan_out[4],
    scan_out[3]}));
 HB1xp67_ASAP7_75t_R scan_out_5_hold (.A(lane1_scan_out2),
    .Y(scan_out[5]));
 SDFHx1_ASAP7_75t_R \u_engine.state[0]$_DFF_P_  (.CLK(core_clk_leaf),
    .QN(top_q0),
    .D(lane0_data_out),
    .SE(scan_en_buffered),
    .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_R \u_engine.state[1]$_DFF_P_  (.CLK(core_clk),
    .QN(top_q1),
    .D(top_q0),
    .SE(scan_en),
    .SI(top_q0));
 HB1xp67_ASAP7_75t_R scan_hold (.A(top_q1),
    .Y(top_q1_hold));
 BUFx2_ASAP7_75t_R scan_out_buffer6 (.A(top_q1_hold),
    .Y(scan_out[6]));
 fakeram7_256x32 u_trace_ram (.clk(core_clk_leaf),
    .ce_in(1'b0),
    .we_in(1'b0),
    .addr_in(trace_address),
    .wd_in(trace_write),
    .rd_out(trace_read));
 SDFHx1_ASAP7_75t_R \u_tx.count[0]$_DFF_P_  (.CLK(tx_clk),
    .QN(tx_q0),
    .D(trace_read[0]),
    .SE(scan_en),
    .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_R \u_apb.ready$_DFF_P_  (.CLK(apb_clk),
    .QN(apb_q0),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[8]));
 SDFHx1_ASAP7_75t_R \u_apb.irq$_DFF_P_  (.CLK(apb_clk),
    .QN(apb_q1),
    .D(apb_q0),
    .SE(scan_en),
    .SI(apb_q0));
 INVx1_ASAP7_75t_R irq_inverter (.A(apb_q1),
    .Y(apb_q1_bar));
 assign irq = apb_q1_bar;
 assign scan_out[7] = tx_q0;
 assign scan_out[8] = apb_q1;
endmodule
