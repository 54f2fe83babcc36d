// ============================================================================
// ohp_lane.sv : one OTUC lane, receive and transmit section overhead
// ============================================================================

module ohp_lane
  import ohp_pkg::*;
(
  // clocks and resets
  input  logic                    core_clk,
  input  logic                    core_srst_n,
  input  logic                    rx_clk,
  input  logic                    rx_rst_n,
  input  logic                    tx_clk,
  input  logic                    tx_srst_n,

  // line receive
  input  logic [127:0]            line_rx_data,
  input  logic                    line_rx_valid,

  // line transmit
  output logic [127:0]            line_tx_data,
  output logic                    line_tx_valid,

  // system receive
  output logic [127:0]            sys_rx_data,
  output logic                    sys_rx_valid,
  output logic                    sys_rx_sof,
  output logic                    sys_rx_inframe,

  // system transmit
  input  logic [127:0]            sys_tx_data,
  input  logic                    sys_tx_valid,
  input  logic                    sys_tx_sof,

  // register port
  input  logic                    reg_req,
  input  logic                    reg_write,
  input  logic [9:0]              reg_addr,
  input  logic [15:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [15:0]             reg_rdata,
  output logic                    reg_irq,
  output logic                    oh_req,

  // test
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [LANE_CHAINS-1:0]  scan_in,
  output logic [LANE_CHAINS-1:0]  scan_out
);

endmodule
