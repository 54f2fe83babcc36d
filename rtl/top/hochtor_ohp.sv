// ============================================================================
// hochtor_ohp.sv : OTUC8 section overhead processor, top level
// ============================================================================

module hochtor_ohp
  import ohp_pkg::*;
(
  // clocks and resets
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    rx_clk0,
  input  logic                    rx_clk1,
  input  logic                    rx_clk2,
  input  logic                    rx_clk3,
  input  logic                    rx_clk4,
  input  logic                    rx_clk5,
  input  logic                    rx_clk6,
  input  logic                    rx_clk7,
  input  logic                    rx_rst_n0,
  input  logic                    rx_rst_n1,
  input  logic                    rx_rst_n2,
  input  logic                    rx_rst_n3,
  input  logic                    rx_rst_n4,
  input  logic                    rx_rst_n5,
  input  logic                    rx_rst_n6,
  input  logic                    rx_rst_n7,
  input  logic                    tx_clk,
  input  logic                    tx_rst_n,
  input  logic                    apb_clk,
  input  logic                    apb_rst_n,

  // line receive
  input  logic [127:0]            line_rx0_data,
  input  logic                    line_rx0_valid,
  input  logic [127:0]            line_rx1_data,
  input  logic                    line_rx1_valid,
  input  logic [127:0]            line_rx2_data,
  input  logic                    line_rx2_valid,
  input  logic [127:0]            line_rx3_data,
  input  logic                    line_rx3_valid,
  input  logic [127:0]            line_rx4_data,
  input  logic                    line_rx4_valid,
  input  logic [127:0]            line_rx5_data,
  input  logic                    line_rx5_valid,
  input  logic [127:0]            line_rx6_data,
  input  logic                    line_rx6_valid,
  input  logic [127:0]            line_rx7_data,
  input  logic                    line_rx7_valid,

  // line transmit
  output logic [127:0]            line_tx0_data,
  output logic                    line_tx0_valid,
  output logic [127:0]            line_tx1_data,
  output logic                    line_tx1_valid,
  output logic [127:0]            line_tx2_data,
  output logic                    line_tx2_valid,
  output logic [127:0]            line_tx3_data,
  output logic                    line_tx3_valid,
  output logic [127:0]            line_tx4_data,
  output logic                    line_tx4_valid,
  output logic [127:0]            line_tx5_data,
  output logic                    line_tx5_valid,
  output logic [127:0]            line_tx6_data,
  output logic                    line_tx6_valid,
  output logic [127:0]            line_tx7_data,
  output logic                    line_tx7_valid,

  // ODUCn receive
  output logic [1023:0]           oduc_rx_data,
  output logic                    oduc_rx_valid,
  output logic                    oduc_rx_sof,
  input  logic                    oduc_rx_ready,

  // ODUCn transmit
  input  logic [1023:0]           oduc_tx_data,
  input  logic                    oduc_tx_valid,
  input  logic                    oduc_tx_sof,
  output logic                    oduc_tx_ready,

  // APB4
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [15:0]             apb_paddr,
  input  logic [31:0]             apb_pwdata,
  input  logic [3:0]              apb_pstrb,
  input  logic [2:0]              apb_pprot,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,
  output logic                    irq,

  // test
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

endmodule
