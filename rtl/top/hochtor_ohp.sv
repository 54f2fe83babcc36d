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

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic [LANES-1:0] lane_core_srst_n;
  logic [LANES-1:0] lane_tx_srst_n;
  logic             core_srst_n;
  logic             pace_tx_srst_n;
  logic             pace_tx_release;
  logic             apb_srst_n;

  reset_ctrl u_reset_ctrl (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .tx_clk           (tx_clk),
    .tx_rst_n         (tx_rst_n),
    .apb_clk          (apb_clk),
    .apb_rst_n        (apb_rst_n),
    .test_mode        (test_mode),
    .lane_core_srst_n (lane_core_srst_n),
    .top_core_srst_n  (core_srst_n),
    .lane_tx_srst_n   (lane_tx_srst_n),
    .pace_tx_srst_n   (pace_tx_srst_n),
    .pace_tx_release  (pace_tx_release),
    .apb_srst_n       (apb_srst_n)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [LANES*WORD_BITS-1:0] lane_rx_data;
  logic [LANES-1:0]           lane_rx_valid;
  logic [LANES-1:0]           lane_rx_sof;
  logic [LANES-1:0]           lane_rx_inframe;
  logic [LANES*WORD_BITS-1:0] lane_tx_data;
  logic [LANES-1:0]           lane_tx_valid;
  logic [LANES-1:0]           lane_tx_sof;
  logic [LANES-1:0]           lane_reg_req;
  logic [LANES-1:0]           lane_reg_write;
  logic [LANES*10-1:0]        lane_reg_addr;
  logic [LANES*16-1:0]        lane_reg_wdata;
  logic [LANES-1:0]           lane_reg_ack;
  logic [LANES*16-1:0]        lane_reg_rdata;
  logic [LANES-1:0]           lane_reg_irq;
  logic [LANES-1:0]           lane_oh_req;

  ohp_lane u_lane0 (
    .core_clk       (core_clk),
    .core_srst_n    (lane_core_srst_n[0]),
    .rx_clk         (rx_clk0),
    .rx_rst_n       (rx_rst_n0),
    .tx_clk         (tx_clk),
    .tx_srst_n      (lane_tx_srst_n[0]),
    .line_rx_data   (line_rx0_data),
    .line_rx_valid  (line_rx0_valid),
    .line_tx_data   (line_tx0_data),
    .line_tx_valid  (line_tx0_valid),
    .sys_rx_data    (lane_rx_data[127:0]),
    .sys_rx_valid   (lane_rx_valid[0]),
    .sys_rx_sof     (lane_rx_sof[0]),
    .sys_rx_inframe (lane_rx_inframe[0]),
    .sys_tx_data    (lane_tx_data[127:0]),
    .sys_tx_valid   (lane_tx_valid[0]),
    .sys_tx_sof     (lane_tx_sof[0]),
    .reg_req        (lane_reg_req[0]),
    .reg_write      (lane_reg_write[0]),
    .reg_addr       (lane_reg_addr[9:0]),
    .reg_wdata      (lane_reg_wdata[15:0]),
    .reg_ack        (lane_reg_ack[0]),
    .reg_rdata      (lane_reg_rdata[15:0]),
    .reg_irq        (lane_reg_irq[0]),
    .oh_req         (lane_oh_req[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[2:0]),
    .scan_out       (scan_out[2:0])
  );

  ohp_lane u_lane1 (
    .core_clk       (core_clk),
    .core_srst_n    (lane_core_srst_n[1]),
    .rx_clk         (rx_clk1),
    .rx_rst_n       (rx_rst_n1),
    .tx_clk         (tx_clk),
    .tx_srst_n      (lane_tx_srst_n[1]),
    .line_rx_data   (line_rx1_data),
    .line_rx_valid  (line_rx1_valid),
    .line_tx_data   (line_tx1_data),
    .line_tx_valid  (line_tx1_valid),
    .sys_rx_data    (lane_rx_data[255:128]),
    .sys_rx_valid   (lane_rx_valid[1]),
    .sys_rx_sof     (lane_rx_sof[1]),
    .sys_rx_inframe (lane_rx_inframe[1]),
    .sys_tx_data    (lane_tx_data[255:128]),
    .sys_tx_valid   (lane_tx_valid[1]),
    .sys_tx_sof     (lane_tx_sof[1]),
    .reg_req        (lane_reg_req[1]),
    .reg_write      (lane_reg_write[1]),
    .reg_addr       (lane_reg_addr[19:10]),
    .reg_wdata      (lane_reg_wdata[31:16]),
    .reg_ack        (lane_reg_ack[1]),
    .reg_rdata      (lane_reg_rdata[31:16]),
    .reg_irq        (lane_reg_irq[1]),
    .oh_req         (lane_oh_req[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[5:3]),
    .scan_out       (scan_out[5:3])
  );

  ohp_lane u_lane2 (
    .core_clk       (core_clk),
    .core_srst_n    (lane_core_srst_n[2]),
    .rx_clk         (rx_clk2),
    .rx_rst_n       (rx_rst_n2),
    .tx_clk         (tx_clk),
    .tx_srst_n      (lane_tx_srst_n[2]),
    .line_rx_data   (line_rx2_data),
    .line_rx_valid  (line_rx2_valid),
    .line_tx_data   (line_tx2_data),
    .line_tx_valid  (line_tx2_valid),
    .sys_rx_data    (lane_rx_data[383:256]),
    .sys_rx_valid   (lane_rx_valid[2]),
    .sys_rx_sof     (lane_rx_sof[2]),
    .sys_rx_inframe (lane_rx_inframe[2]),
    .sys_tx_data    (lane_tx_data[383:256]),
    .sys_tx_valid   (lane_tx_valid[2]),
    .sys_tx_sof     (lane_tx_sof[2]),
    .reg_req        (lane_reg_req[2]),
    .reg_write      (lane_reg_write[2]),
    .reg_addr       (lane_reg_addr[29:20]),
    .reg_wdata      (lane_reg_wdata[47:32]),
    .reg_ack        (lane_reg_ack[2]),
    .reg_rdata      (lane_reg_rdata[47:32]),
    .reg_irq        (lane_reg_irq[2]),
    .oh_req         (lane_oh_req[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[8:6]),
    .scan_out       (scan_out[8:6])
  );

  ohp_lane u_lane3 (
    .core_clk       (core_clk),
    .core_srst_n    (lane_core_srst_n[3]),
    .rx_clk         (rx_clk3),
    .rx_rst_n       (rx_rst_n3),
    .tx_clk         (tx_clk),
    .tx_srst_n      (lane_tx_srst_n[3]),
    .line_rx_data   (line_rx3_data),
    .line_rx_valid  (line_rx3_valid),
    .line_tx_data   (line_tx3_data),
    .line_tx_valid  (line_tx3_valid),
    .sys_rx_data    (lane_rx_data[511:384]),
    .sys_rx_valid   (lane_rx_valid[3]),
    .sys_rx_sof     (lane_rx_sof[3]),
    .sys_rx_inframe (lane_rx_inframe[3]),
    .sys_tx_data    (lane_tx_data[511:384]),
    .sys_tx_valid   (lane_tx_valid[3]),
    .sys_tx_sof     (lane_tx_sof[3]),
    .reg_req        (lane_reg_req[3]),
    .reg_write      (lane_reg_write[3]),
    .reg_addr       (lane_reg_addr[39:30]),
    .reg_wdata      (lane_reg_wdata[63:48]),
    .reg_ack        (lane_reg_ack[3]),
    .reg_rdata      (lane_reg_rdata[63:48]),
    .reg_irq        (lane_reg_irq[3]),
    .oh_req         (lane_oh_req[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:9]),
    .scan_out       (scan_out[11:9])
  );

  ohp_lane u_lane4 (
    .core_clk       (core_clk),
    .core_srst_n    (lane_core_srst_n[4]),
    .rx_clk         (rx_clk4),
    .rx_rst_n       (rx_rst_n4),
    .tx_clk         (tx_clk),
    .tx_srst_n      (lane_tx_srst_n[4]),
    .line_rx_data   (line_rx4_data),
    .line_rx_valid  (line_rx4_valid),
    .line_tx_data   (line_tx4_data),
    .line_tx_valid  (line_tx4_valid),
    .sys_rx_data    (lane_rx_data[639:512]),
    .sys_rx_valid   (lane_rx_valid[4]),
    .sys_rx_sof     (lane_rx_sof[4]),
    .sys_rx_inframe (lane_rx_inframe[4]),
    .sys_tx_data    (lane_tx_data[639:512]),
    .sys_tx_valid   (lane_tx_valid[4]),
    .sys_tx_sof     (lane_tx_sof[4]),
    .reg_req        (lane_reg_req[4]),
    .reg_write      (lane_reg_write[4]),
    .reg_addr       (lane_reg_addr[49:40]),
    .reg_wdata      (lane_reg_wdata[79:64]),
    .reg_ack        (lane_reg_ack[4]),
    .reg_rdata      (lane_reg_rdata[79:64]),
    .reg_irq        (lane_reg_irq[4]),
    .oh_req         (lane_oh_req[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[14:12]),
    .scan_out       (scan_out[14:12])
  );

  ohp_lane u_lane5 (
    .core_clk       (core_clk),
    .core_srst_n    (lane_core_srst_n[5]),
    .rx_clk         (rx_clk5),
    .rx_rst_n       (rx_rst_n5),
    .tx_clk         (tx_clk),
    .tx_srst_n      (lane_tx_srst_n[5]),
    .line_rx_data   (line_rx5_data),
    .line_rx_valid  (line_rx5_valid),
    .line_tx_data   (line_tx5_data),
    .line_tx_valid  (line_tx5_valid),
    .sys_rx_data    (lane_rx_data[767:640]),
    .sys_rx_valid   (lane_rx_valid[5]),
    .sys_rx_sof     (lane_rx_sof[5]),
    .sys_rx_inframe (lane_rx_inframe[5]),
    .sys_tx_data    (lane_tx_data[767:640]),
    .sys_tx_valid   (lane_tx_valid[5]),
    .sys_tx_sof     (lane_tx_sof[5]),
    .reg_req        (lane_reg_req[5]),
    .reg_write      (lane_reg_write[5]),
    .reg_addr       (lane_reg_addr[59:50]),
    .reg_wdata      (lane_reg_wdata[95:80]),
    .reg_ack        (lane_reg_ack[5]),
    .reg_rdata      (lane_reg_rdata[95:80]),
    .reg_irq        (lane_reg_irq[5]),
    .oh_req         (lane_oh_req[5]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[17:15]),
    .scan_out       (scan_out[17:15])
  );

  ohp_lane u_lane6 (
    .core_clk       (core_clk),
    .core_srst_n    (lane_core_srst_n[6]),
    .rx_clk         (rx_clk6),
    .rx_rst_n       (rx_rst_n6),
    .tx_clk         (tx_clk),
    .tx_srst_n      (lane_tx_srst_n[6]),
    .line_rx_data   (line_rx6_data),
    .line_rx_valid  (line_rx6_valid),
    .line_tx_data   (line_tx6_data),
    .line_tx_valid  (line_tx6_valid),
    .sys_rx_data    (lane_rx_data[895:768]),
    .sys_rx_valid   (lane_rx_valid[6]),
    .sys_rx_sof     (lane_rx_sof[6]),
    .sys_rx_inframe (lane_rx_inframe[6]),
    .sys_tx_data    (lane_tx_data[895:768]),
    .sys_tx_valid   (lane_tx_valid[6]),
    .sys_tx_sof     (lane_tx_sof[6]),
    .reg_req        (lane_reg_req[6]),
    .reg_write      (lane_reg_write[6]),
    .reg_addr       (lane_reg_addr[69:60]),
    .reg_wdata      (lane_reg_wdata[111:96]),
    .reg_ack        (lane_reg_ack[6]),
    .reg_rdata      (lane_reg_rdata[111:96]),
    .reg_irq        (lane_reg_irq[6]),
    .oh_req         (lane_oh_req[6]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[20:18]),
    .scan_out       (scan_out[20:18])
  );

  ohp_lane u_lane7 (
    .core_clk       (core_clk),
    .core_srst_n    (lane_core_srst_n[7]),
    .rx_clk         (rx_clk7),
    .rx_rst_n       (rx_rst_n7),
    .tx_clk         (tx_clk),
    .tx_srst_n      (lane_tx_srst_n[7]),
    .line_rx_data   (line_rx7_data),
    .line_rx_valid  (line_rx7_valid),
    .line_tx_data   (line_tx7_data),
    .line_tx_valid  (line_tx7_valid),
    .sys_rx_data    (lane_rx_data[1023:896]),
    .sys_rx_valid   (lane_rx_valid[7]),
    .sys_rx_sof     (lane_rx_sof[7]),
    .sys_rx_inframe (lane_rx_inframe[7]),
    .sys_tx_data    (lane_tx_data[1023:896]),
    .sys_tx_valid   (lane_tx_valid[7]),
    .sys_tx_sof     (lane_tx_sof[7]),
    .reg_req        (lane_reg_req[7]),
    .reg_write      (lane_reg_write[7]),
    .reg_addr       (lane_reg_addr[79:70]),
    .reg_wdata      (lane_reg_wdata[127:112]),
    .reg_ack        (lane_reg_ack[7]),
    .reg_rdata      (lane_reg_rdata[127:112]),
    .reg_irq        (lane_reg_irq[7]),
    .oh_req         (lane_oh_req[7]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[23:21]),
    .scan_out       (scan_out[23:21])
  );

  // Top chains 24 to 26 are stitched in layout
  logic [TOP_CHAINS-1:0] unused_scan_in;

  assign unused_scan_in                            = scan_in[SCAN_CHAINS-1:LANES*LANE_CHAINS];
  assign scan_out[SCAN_CHAINS-1:LANES*LANE_CHAINS] = '0;

  // ==========================================================================
  // Receive deskew
  // ==========================================================================

  logic             align_enable;
  logic             realign;
  logic             aligned;
  logic [LANES-1:0] lanes_inframe;
  logic             align_taken;
  logic             align_lost;
  logic [7:0]       buffer_level;
  logic [7:0]       age_spread;

  deskew u_deskew (
    .core_clk        (core_clk),
    .core_srst_n     (core_srst_n),
    .scan_en         (scan_en),
    .lane_rx_data    (lane_rx_data),
    .lane_rx_valid   (lane_rx_valid),
    .lane_rx_sof     (lane_rx_sof),
    .lane_rx_inframe (lane_rx_inframe),
    .oduc_rx_data    (oduc_rx_data),
    .oduc_rx_valid   (oduc_rx_valid),
    .oduc_rx_sof     (oduc_rx_sof),
    .oduc_rx_ready   (oduc_rx_ready),
    .align_enable    (align_enable),
    .realign         (realign),
    .aligned         (aligned),
    .lanes_inframe   (lanes_inframe),
    .align_taken     (align_taken),
    .align_lost      (align_lost),
    .buffer_level    (buffer_level),
    .age_spread      (age_spread)
  );

  // ==========================================================================
  // Transmit pacing and distribution
  // ==========================================================================

  logic slot_event;
  logic fill_event;

  tx_pace u_tx_pace (
    .tx_clk      (tx_clk),
    .tx_srst_n   (pace_tx_srst_n),
    .tx_release  (pace_tx_release),
    .core_clk    (core_clk),
    .core_srst_n (core_srst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .slot_event  (slot_event)
  );

  tx_dist u_tx_dist (
    .core_clk      (core_clk),
    .core_srst_n   (core_srst_n),
    .scan_en       (scan_en),
    .slot_event    (slot_event),
    .oduc_tx_data  (oduc_tx_data),
    .oduc_tx_valid (oduc_tx_valid),
    .oduc_tx_sof   (oduc_tx_sof),
    .oduc_tx_ready (oduc_tx_ready),
    .lane_tx_data  (lane_tx_data),
    .lane_tx_valid (lane_tx_valid),
    .lane_tx_sof   (lane_tx_sof),
    .fill_event    (fill_event)
  );

  // ==========================================================================
  // APB slave
  // ==========================================================================

  logic        request;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_wdata;
  logic [3:0]  request_strobe;
  logic        response;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        core_irq;

  // Protection attributes are accepted and ignored
  logic [2:0]  unused_pprot;

  assign unused_pprot = apb_pprot;

  apb_slave u_apb_slave (
    .apb_clk         (apb_clk),
    .apb_srst_n      (apb_srst_n),
    .core_clk        (core_clk),
    .core_srst_n     (core_srst_n),
    .scan_en         (scan_en),
    .psel            (apb_psel),
    .penable         (apb_penable),
    .pwrite          (apb_pwrite),
    .paddr           (apb_paddr),
    .pwdata          (apb_pwdata),
    .pstrb           (apb_pstrb),
    .prdata          (apb_prdata),
    .pready          (apb_pready),
    .pslverr         (apb_pslverr),
    .irq             (irq),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_strobe  (request_strobe),
    .response        (response),
    .response_rdata  (response_rdata),
    .response_error  (response_error),
    .core_irq        (core_irq)
  );

  // ==========================================================================
  // Register master and overhead engine
  // ==========================================================================

  logic                 engine_request;
  logic [1:0]           engine_kind;
  logic [2:0]           engine_lane;
  logic [9:0]           engine_index;
  logic                 engine_write;
  logic [255:0]         engine_wdata;
  logic [31:0]          engine_mask;
  logic                 engine_done;
  logic [255:0]         access_result;
  logic [LANES-1:0]     oh_request;

  logic                 trace_enable;
  logic                 trace_write_enable;
  logic [5:0]           trace_address;
  logic [255:0]         trace_wdata;
  logic [255:0]         trace_rdata;
  logic                 extract_enable;
  logic                 extract_write_enable;
  logic [7:0]           extract_address;
  logic [31:0]          extract_wdata;
  logic [31:0]          extract_rdata;
  logic                 insert_enable;
  logic                 insert_write_enable;
  logic [7:0]           insert_address;
  logic [31:0]          insert_wdata;
  logic [31:0]          insert_rdata;

  logic [LANES-1:0]     trace_changed;
  logic [LANES-1:0]     trace_mismatch;
  logic                 extract_overrun;
  logic                 insert_underrun;
  logic [LANES-1:0]     extract_advance;
  logic [LANES-1:0]     insert_advance;
  logic [LANES-1:0]     expected_written;
  logic [2*LANES-1:0]   gcc0_control;
  logic [LANES*7-1:0]   extract_write_count;
  logic [LANES*7-1:0]   extract_read_count;
  logic [LANES*7-1:0]   insert_write_count;
  logic [LANES*7-1:0]   insert_read_count;

  reg_master u_reg_master (
    .core_clk             (core_clk),
    .core_srst_n          (core_srst_n),
    .scan_en              (scan_en),
    .apb_request          (request),
    .apb_write            (request_write),
    .apb_address          (request_address),
    .apb_wdata            (request_wdata),
    .apb_strobe           (request_strobe),
    .apb_response         (response),
    .apb_rdata            (response_rdata),
    .apb_error            (response_error),
    .engine_request       (engine_request),
    .engine_kind          (engine_kind),
    .engine_lane          (engine_lane),
    .engine_index         (engine_index),
    .engine_write         (engine_write),
    .engine_wdata         (engine_wdata),
    .engine_mask          (engine_mask),
    .engine_done          (engine_done),
    .access_result        (access_result),
    .lane_reg_req         (lane_reg_req),
    .lane_reg_write       (lane_reg_write),
    .lane_reg_addr        (lane_reg_addr),
    .lane_reg_wdata       (lane_reg_wdata),
    .lane_reg_ack         (lane_reg_ack),
    .lane_reg_rdata       (lane_reg_rdata),
    .lane_reg_irq         (lane_reg_irq),
    .lane_oh_req          (lane_oh_req),
    .oh_request           (oh_request),
    .trace_enable         (trace_enable),
    .trace_write_enable   (trace_write_enable),
    .trace_address        (trace_address),
    .trace_wdata          (trace_wdata),
    .trace_rdata          (trace_rdata),
    .extract_enable       (extract_enable),
    .extract_write_enable (extract_write_enable),
    .extract_address      (extract_address),
    .extract_wdata        (extract_wdata),
    .extract_rdata        (extract_rdata),
    .insert_enable        (insert_enable),
    .insert_write_enable  (insert_write_enable),
    .insert_address       (insert_address),
    .insert_wdata         (insert_wdata),
    .insert_rdata         (insert_rdata),
    .aligned              (aligned),
    .lanes_inframe        (lanes_inframe),
    .align_taken          (align_taken),
    .align_lost           (align_lost),
    .buffer_level         (buffer_level),
    .age_spread           (age_spread),
    .fill_event           (fill_event),
    .align_enable         (align_enable),
    .realign              (realign),
    .trace_changed        (trace_changed),
    .trace_mismatch       (trace_mismatch),
    .extract_overrun      (extract_overrun),
    .insert_underrun      (insert_underrun),
    .extract_advance      (extract_advance),
    .insert_advance       (insert_advance),
    .expected_written     (expected_written),
    .gcc0_control         (gcc0_control),
    .extract_write_count  (extract_write_count),
    .extract_read_count   (extract_read_count),
    .insert_write_count   (insert_write_count),
    .insert_read_count    (insert_read_count),
    .core_irq             (core_irq)
  );

  oh_engine u_oh_engine (
    .core_clk            (core_clk),
    .core_srst_n         (core_srst_n),
    .scan_en             (scan_en),
    .oh_request          (oh_request),
    .gcc0_control        (gcc0_control),
    .extract_write_count (extract_write_count),
    .extract_read_count  (extract_read_count),
    .insert_write_count  (insert_write_count),
    .insert_read_count   (insert_read_count),
    .expected_written    (expected_written),
    .engine_request      (engine_request),
    .engine_kind         (engine_kind),
    .engine_lane         (engine_lane),
    .engine_index        (engine_index),
    .engine_write        (engine_write),
    .engine_wdata        (engine_wdata),
    .engine_mask         (engine_mask),
    .engine_done         (engine_done),
    .access_result       (access_result),
    .trace_changed       (trace_changed),
    .trace_mismatch      (trace_mismatch),
    .extract_overrun     (extract_overrun),
    .insert_underrun     (insert_underrun),
    .extract_advance     (extract_advance),
    .insert_advance      (insert_advance)
  );

  // ==========================================================================
  // Trace and GCC0 memories
  // ==========================================================================

  ohp_trace_ram u_trace_ram (
    .clk          (core_clk),
    .enable       (trace_enable),
    .write_enable (trace_write_enable),
    .address      (trace_address),
    .write_data   (trace_wdata),
    .read_data    (trace_rdata)
  );

  ohp_gcc0_ram u_gcc0_extract_ram (
    .clk          (core_clk),
    .enable       (extract_enable),
    .write_enable (extract_write_enable),
    .address      (extract_address),
    .write_data   (extract_wdata),
    .read_data    (extract_rdata)
  );

  ohp_gcc0_ram u_gcc0_insert_ram (
    .clk          (core_clk),
    .enable       (insert_enable),
    .write_enable (insert_write_enable),
    .address      (insert_address),
    .write_data   (insert_wdata),
    .read_data    (insert_rdata)
  );

endmodule
