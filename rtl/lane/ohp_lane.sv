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

  // ==========================================================================
  // Receive reset
  // ==========================================================================

  logic rx_srst_n;

  ohp_reset_sync u_rx_reset_sync (
    .clk       (rx_clk),
    .rst_n     (rx_rst_n),
    .test_mode (test_mode),
    .srst_n    (rx_srst_n)
  );

  // ==========================================================================
  // Framer and receive buffer
  // ==========================================================================

  localparam int BUFFER_WIDTH = WORD_BITS + 2;
  localparam int LEVEL_BITS   = 5;

  logic [BUFFER_WIDTH-1:0] frame_word;
  logic                    frame_word_valid;
  logic                    framer_in_frame;
  logic                    rx_write_loss;
  logic [LEVEL_BITS-1:0]   rx_write_level;
  logic                    rx_read_enable;
  logic                    rx_read_ready;
  logic [BUFFER_WIDTH-1:0] rx_read_data;
  logic [LEVEL_BITS-1:0]   rx_read_level;
  logic                    rx_read_overflow;

  ohp_rx_framer u_framer (
    .rx_clk           (rx_clk),
    .rx_srst_n        (rx_srst_n),
    .scan_en          (scan_en),
    .line_rx_data     (line_rx_data),
    .line_rx_valid    (line_rx_valid),
    .frame_word       (frame_word),
    .frame_word_valid (frame_word_valid),
    .in_frame         (framer_in_frame)
  );

  ohp_elastic_buffer #(
    .WIDTH      (BUFFER_WIDTH),
    .DEPTH      (EB_DEPTH),
    .LEVEL_BITS (LEVEL_BITS)
  ) u_rx_buffer (
    .write_clk     (rx_clk),
    .write_srst_n  (rx_srst_n),
    .read_clk      (core_clk),
    .read_srst_n   (core_srst_n),
    .scan_en       (scan_en),
    .write_valid   (frame_word_valid),
    .write_data    (frame_word),
    .write_loss    (rx_write_loss),
    .write_level   (rx_write_level),
    .read_enable   (rx_read_enable),
    .read_ready    (rx_read_ready),
    .read_write_active (),
    .read_data     (rx_read_data),
    .read_level    (rx_read_level),
    .read_overflow (rx_read_overflow)
  );

  // Write-side level is for debug views only
  logic unused_write_level;
  assign unused_write_level = ^rx_write_level;

  // Each loss is held for four rx_clk cycles, so the core side samples it at
  // least once. The alarm is set on its rising edge.
  logic [1:0] rx_loss_hold;
  logic       rx_loss_level;

  always_ff @(posedge rx_clk) begin
    if (!rx_srst_n) begin
      rx_loss_hold  <= '0;
      rx_loss_level <= 1'b0;
    end else begin
      if (rx_write_loss) begin
        rx_loss_hold <= 2'd3;
      end else if (rx_loss_hold != '0) begin
        rx_loss_hold <= rx_loss_hold - 1'b1;
      end
      rx_loss_level <= rx_write_loss | (rx_loss_hold != '0);
    end
  end

  // ==========================================================================
  // Receive core side
  // ==========================================================================

  logic [WORD_BITS-1:0] rx_word;
  logic                 rx_word_frame_start;
  logic                 rx_word_row_start;
  logic                 rx_word_deliver;
  logic                 rx_in_frame;
  logic                 rx_lof;
  logic                 rx_los;
  logic                 rx_bdi_request;
  logic                 rx_oof_event;
  logic                 rx_lof_event;
  logic                 rx_los_event;
  logic [15:0]          lof_frames;

  ohp_rx_monitor u_monitor (
    .core_clk         (core_clk),
    .core_srst_n      (core_srst_n),
    .scan_en          (scan_en),
    .read_ready       (rx_read_ready),
    .read_data        (rx_read_data),
    .read_overflow    (rx_read_overflow),
    .read_enable      (rx_read_enable),
    .rx_in_frame      (framer_in_frame),
    .lof_frames       (lof_frames),
    .word             (rx_word),
    .word_frame_start (rx_word_frame_start),
    .word_row_start   (rx_word_row_start),
    .word_deliver     (rx_word_deliver),
    .sys_rx_data      (sys_rx_data),
    .sys_rx_valid     (sys_rx_valid),
    .sys_rx_sof       (sys_rx_sof),
    .sys_rx_inframe   (sys_rx_inframe),
    .in_frame         (rx_in_frame),
    .lof              (rx_lof),
    .los              (rx_los),
    .bdi_request      (rx_bdi_request),
    .oof_event        (rx_oof_event),
    .lof_event        (rx_lof_event),
    .los_event        (rx_los_event)
  );

  logic [3:0] bip_err_count;
  logic       bip_err_valid;

  ohp_rx_bip8 u_bip8 (
    .core_clk         (core_clk),
    .core_srst_n      (core_srst_n),
    .word             (rx_word),
    .word_frame_start (rx_word_frame_start),
    .word_row_start   (rx_word_row_start),
    .word_deliver     (rx_word_deliver),
    .in_frame         (rx_in_frame),
    .bip_err_count    (bip_err_count),
    .bip_err_valid    (bip_err_valid)
  );

  logic [7:0]  rx_mfas;
  logic [7:0]  rx_sm_status;
  logic [7:0]  rx_sm_bip;
  logic        rx_mfas_error;
  logic        rx_dbdi;
  logic        rx_diae;
  logic        rx_dbiae;
  logic        rx_biae_request;
  logic        oh_rx_capture;
  logic [7:0]  oh_rx_mfas;
  logic [7:0]  oh_rx_tti;
  logic [15:0] oh_rx_gcc0;
  logic        rx_frame_event;
  logic        rx_mfas_error_event;
  logic        rx_bdi_event;
  logic        rx_iae_event;
  logic        rx_biae_event;
  logic [3:0]  bei_count;
  logic        bei_valid;
  logic        biae_frame_event;

  ohp_rx_overhead u_overhead (
    .core_clk         (core_clk),
    .core_srst_n      (core_srst_n),
    .word             (rx_word),
    .word_frame_start (rx_word_frame_start),
    .word_deliver     (rx_word_deliver),
    .in_frame         (rx_in_frame),
    .rx_mfas          (rx_mfas),
    .rx_sm_status     (rx_sm_status),
    .rx_sm_bip        (rx_sm_bip),
    .mfas_error       (rx_mfas_error),
    .dbdi             (rx_dbdi),
    .diae             (rx_diae),
    .dbiae            (rx_dbiae),
    .rx_biae_request  (rx_biae_request),
    .oh_capture       (oh_rx_capture),
    .oh_mfas          (oh_rx_mfas),
    .oh_tti           (oh_rx_tti),
    .oh_gcc0          (oh_rx_gcc0),
    .frame_event      (rx_frame_event),
    .mfas_error_event (rx_mfas_error_event),
    .bdi_event        (rx_bdi_event),
    .iae_event        (rx_iae_event),
    .biae_event       (rx_biae_event),
    .bei_count        (bei_count),
    .bei_valid        (bei_valid),
    .biae_frame_event (biae_frame_event)
  );

  // ==========================================================================
  // Transmit path
  // ==========================================================================

  logic        ctrl_ais;
  logic        ctrl_lck;
  logic        ctrl_bdi_force;
  logic        ctrl_iae_force;
  logic        ctrl_bip_invert;
  logic        oh_tx_need;
  logic [7:0]  oh_tx_mfas;
  logic [7:0]  oh_tx_tti;
  logic [15:0] oh_tx_gcc0;
  logic        oh_tx_commit;
  logic        oh_tx_late_event;
  logic        tx_frame_event;
  logic        tx_sof_misplaced_event;
  logic        tx_mfas_error_event;
  logic        tx_underflow_event;
  logic        tx_loss_event;
  logic [7:0]  tx_mfas;
  logic [7:0]  tx_level;

  ohp_lane_tx u_tx (
    .core_clk               (core_clk),
    .core_srst_n            (core_srst_n),
    .tx_clk                 (tx_clk),
    .tx_srst_n              (tx_srst_n),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .sys_tx_data            (sys_tx_data),
    .sys_tx_valid           (sys_tx_valid),
    .sys_tx_sof             (sys_tx_sof),
    .line_tx_data           (line_tx_data),
    .line_tx_valid          (line_tx_valid),
    .bip_err_count          (bip_err_count),
    .bip_err_valid          (bip_err_valid),
    .rx_biae_request        (rx_biae_request),
    .rx_bdi_request         (rx_bdi_request),
    .ctrl_ais               (ctrl_ais),
    .ctrl_lck               (ctrl_lck),
    .ctrl_bdi_force         (ctrl_bdi_force),
    .ctrl_iae_force         (ctrl_iae_force),
    .ctrl_bip_invert        (ctrl_bip_invert),
    .oh_tx_need             (oh_tx_need),
    .oh_tx_mfas             (oh_tx_mfas),
    .oh_tx_tti              (oh_tx_tti),
    .oh_tx_gcc0             (oh_tx_gcc0),
    .oh_tx_commit           (oh_tx_commit),
    .oh_tx_late_event       (oh_tx_late_event),
    .tx_frame_event         (tx_frame_event),
    .tx_sof_misplaced_event (tx_sof_misplaced_event),
    .tx_mfas_error_event    (tx_mfas_error_event),
    .tx_underflow_event     (tx_underflow_event),
    .tx_loss_event          (tx_loss_event),
    .tx_mfas                (tx_mfas),
    .tx_level               (tx_level)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  ohp_lane_regs u_regs (
    .core_clk               (core_clk),
    .core_srst_n            (core_srst_n),
    .scan_en                (scan_en),
    .reg_req                (reg_req),
    .reg_write              (reg_write),
    .reg_addr               (reg_addr),
    .reg_wdata              (reg_wdata),
    .reg_ack                (reg_ack),
    .reg_rdata              (reg_rdata),
    .reg_irq                (reg_irq),
    .oh_req                 (oh_req),
    .ctrl_ais               (ctrl_ais),
    .ctrl_lck               (ctrl_lck),
    .ctrl_bdi_force         (ctrl_bdi_force),
    .ctrl_iae_force         (ctrl_iae_force),
    .ctrl_bip_invert        (ctrl_bip_invert),
    .lof_frames             (lof_frames),
    .rx_in_frame            (rx_in_frame),
    .rx_lof                 (rx_lof),
    .rx_los                 (rx_los),
    .rx_dbdi                (rx_dbdi),
    .rx_diae                (rx_diae),
    .rx_dbiae               (rx_dbiae),
    .rx_mfas_error          (rx_mfas_error),
    .rx_mfas                (rx_mfas),
    .rx_sm_status           (rx_sm_status),
    .rx_sm_bip              (rx_sm_bip),
    .rx_level               (8'(rx_read_level)),
    .rx_oof_event           (rx_oof_event),
    .rx_lof_event           (rx_lof_event),
    .rx_los_event           (rx_los_event),
    .rx_bdi_event           (rx_bdi_event),
    .rx_iae_event           (rx_iae_event),
    .rx_biae_event          (rx_biae_event),
    .rx_mfas_error_event    (rx_mfas_error_event),
    .rx_overflow_event      (rx_read_overflow),
    .rx_loss_level          (rx_loss_level),
    .rx_frame_event         (rx_frame_event),
    .bip_err_count          (bip_err_count),
    .bip_err_valid          (bip_err_valid),
    .bei_count              (bei_count),
    .bei_valid              (bei_valid),
    .biae_frame_event       (biae_frame_event),
    .oh_rx_capture          (oh_rx_capture),
    .oh_rx_mfas             (oh_rx_mfas),
    .oh_rx_tti              (oh_rx_tti),
    .oh_rx_gcc0             (oh_rx_gcc0),
    .oh_tx_need             (oh_tx_need),
    .oh_tx_mfas             (oh_tx_mfas),
    .oh_tx_tti              (oh_tx_tti),
    .oh_tx_gcc0             (oh_tx_gcc0),
    .oh_tx_commit           (oh_tx_commit),
    .oh_tx_late_event       (oh_tx_late_event),
    .tx_frame_event         (tx_frame_event),
    .tx_sof_misplaced_event (tx_sof_misplaced_event),
    .tx_mfas_error_event    (tx_mfas_error_event),
    .tx_underflow_event     (tx_underflow_event),
    .tx_loss_event          (tx_loss_event),
    .tx_mfas                (tx_mfas),
    .tx_level               (tx_level)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched in layout, so scan_in has no reader in the RTL
  assign scan_out = '0;

  logic unused_scan_in;
  assign unused_scan_in = ^scan_in;

endmodule
