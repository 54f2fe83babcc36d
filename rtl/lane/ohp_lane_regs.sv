// ============================================================================
// ohp_lane_regs.sv : lane register block and overhead exchange
// ============================================================================

module ohp_lane_regs
  import ohp_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_srst_n,
  input  logic        scan_en,

  // register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,
  output logic        reg_irq,
  output logic        oh_req,

  // control
  output logic        ctrl_ais,
  output logic        ctrl_lck,
  output logic        ctrl_bdi_force,
  output logic        ctrl_iae_force,
  output logic        ctrl_bip_invert,
  output logic [15:0] lof_frames,

  // receive state
  input  logic        rx_in_frame,
  input  logic        rx_lof,
  input  logic        rx_los,
  input  logic        rx_dbdi,
  input  logic        rx_diae,
  input  logic        rx_dbiae,
  input  logic        rx_mfas_error,
  input  logic [7:0]  rx_mfas,
  input  logic [7:0]  rx_sm_status,
  input  logic [7:0]  rx_sm_bip,
  input  logic [7:0]  rx_level,

  // receive events
  input  logic        rx_oof_event,
  input  logic        rx_lof_event,
  input  logic        rx_los_event,
  input  logic        rx_bdi_event,
  input  logic        rx_iae_event,
  input  logic        rx_biae_event,
  input  logic        rx_mfas_error_event,
  input  logic        rx_overflow_event,
  input  logic        rx_loss_level,          // rx_clk, stretched
  input  logic        rx_frame_event,
  input  logic [3:0]  bip_err_count,
  input  logic        bip_err_valid,
  input  logic [3:0]  bei_count,
  input  logic        bei_valid,
  input  logic        biae_frame_event,

  // receive overhead exchange
  input  logic        oh_rx_capture,
  input  logic [7:0]  oh_rx_mfas,
  input  logic [7:0]  oh_rx_tti,
  input  logic [15:0] oh_rx_gcc0,

  // transmit side
  input  logic        oh_tx_need,
  input  logic [7:0]  oh_tx_mfas,
  output logic [7:0]  oh_tx_tti,
  output logic [15:0] oh_tx_gcc0,
  output logic        oh_tx_commit,
  input  logic        oh_tx_late_event,
  input  logic        tx_frame_event,
  input  logic        tx_sof_misplaced_event,
  input  logic        tx_mfas_error_event,
  input  logic        tx_underflow_event,
  input  logic        tx_loss_event,
  input  logic [7:0]  tx_mfas,
  input  logic [7:0]  tx_level
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  // Word index, byte offset / 4
  localparam logic [7:0] LANE_INFO    = 8'h00;
  localparam logic [7:0] LANE_CTRL    = 8'h01;
  localparam logic [7:0] RX_STATUS    = 8'h02;
  localparam logic [7:0] ALARM        = 8'h03;
  localparam logic [7:0] IRQ_ENABLE   = 8'h04;
  localparam logic [7:0] RX_MFAS      = 8'h05;
  localparam logic [7:0] TX_MFAS      = 8'h06;
  localparam logic [7:0] RX_SM        = 8'h07;
  localparam logic [7:0] LOF_FRAMES   = 8'h08;
  localparam logic [7:0] TX_LEVEL     = 8'h09;
  localparam logic [7:0] RX_LEVEL     = 8'h0A;
  localparam logic [7:0] COUNTER_BASE = 8'h10;
  localparam logic [7:0] OH_STATUS    = 8'h40;
  localparam logic [7:0] OH_RX_TTI    = 8'h41;
  localparam logic [7:0] OH_RX_GCC0   = 8'h42;
  localparam logic [7:0] OH_TX_MFAS   = 8'h43;
  localparam logic [7:0] OH_TX_TTI    = 8'h44;
  localparam logic [7:0] OH_TX_GCC0   = 8'h45;
  localparam logic [7:0] OH_ACK       = 8'h46;

  localparam int         COUNTERS     = 6;
  localparam int         ALARM_BITS   = 14;
  localparam logic [7:0] VERSION      = 8'h01;
  localparam logic [15:0] LOF_DEFAULT = 16'd2580;

  // ==========================================================================
  // Request pipeline
  // ==========================================================================

  logic        request;
  logic        request_write;
  logic [7:0]  request_index;
  logic [15:0] request_data;
  logic        reply;
  logic [15:0] reply_data;
  logic        write_strobe;
  logic        read_strobe;
  logic [15:0] read_value;

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reg_req) begin
      request_write <= reg_write;
      request_index <= reg_addr[9:2];
      request_data  <= reg_wdata;
    end
  end

  logic unused_byte_address;
  assign unused_byte_address = ^reg_addr[1:0];

  assign write_strobe = request & request_write;
  assign read_strobe  = request & !request_write;

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      reply      <= 1'b0;
      reply_data <= '0;
      reg_ack    <= 1'b0;
      reg_rdata  <= '0;
    end else begin
      reply      <= request;
      reply_data <= read_strobe ? read_value : '0;
      reg_ack    <= reply;
      reg_rdata  <= reply_data;
    end
  end

  // ==========================================================================
  // Control registers
  // ==========================================================================

  logic [4:0]            lane_ctrl;
  logic [ALARM_BITS-1:0] irq_enable;

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      lane_ctrl  <= '0;
      irq_enable <= '0;
      lof_frames <= LOF_DEFAULT;
      oh_tx_tti  <= '0;
      oh_tx_gcc0 <= '0;
    end else if (write_strobe) begin
      case (request_index)
        LANE_CTRL:  lane_ctrl  <= request_data[4:0];
        IRQ_ENABLE: irq_enable <= request_data[ALARM_BITS-1:0];
        LOF_FRAMES: lof_frames <= request_data;
        OH_TX_TTI:  oh_tx_tti  <= request_data[7:0];
        OH_TX_GCC0: oh_tx_gcc0 <= request_data;
        default:    ;
      endcase
    end
  end

  assign ctrl_ais        = lane_ctrl[0];
  assign ctrl_lck        = lane_ctrl[1];
  assign ctrl_bdi_force  = lane_ctrl[2];
  assign ctrl_iae_force  = lane_ctrl[3];
  assign ctrl_bip_invert = lane_ctrl[4];

  // ==========================================================================
  // Alarms and interrupt
  // ==========================================================================

  logic                  rx_loss_seen;
  logic                  rx_loss_previous;
  logic                  rx_loss_event;
  logic [ALARM_BITS-1:0] alarm;
  logic [ALARM_BITS-1:0] alarm_events;
  logic [ALARM_BITS-1:0] alarm_clear;

  ohp_sync u_rx_loss_sync (
    .clk      (core_clk),
    .srst_n   (core_srst_n),
    .async_in (rx_loss_level),
    .sync_out (rx_loss_seen)
  );

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      rx_loss_previous <= 1'b0;
    end else begin
      rx_loss_previous <= rx_loss_seen;
    end
  end

  assign rx_loss_event = rx_loss_seen & !rx_loss_previous;

  assign alarm_events = {
    tx_loss_event,                          // 13
    rx_loss_event,                          // 12
    tx_mfas_error_event,                    // 11
    tx_sof_misplaced_event,                 // 10
    tx_underflow_event,                     // 9
    rx_overflow_event,                      // 8
    rx_mfas_error_event,                    // 7
    bip_err_valid & (bip_err_count != '0),  // 6
    rx_biae_event,                          // 5
    rx_iae_event,                           // 4
    rx_bdi_event,                           // 3
    rx_los_event,                           // 2
    rx_lof_event,                           // 1
    rx_oof_event                            // 0
  };

  // A clear and a new event in the same cycle leave the bit set
  assign alarm_clear = (write_strobe && request_index == ALARM) ? request_data[ALARM_BITS-1:0] : '0;

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      alarm   <= '0;
      reg_irq <= 1'b0;
    end else begin
      alarm   <= (alarm & ~alarm_clear) | alarm_events;
      reg_irq <= |(alarm & irq_enable);
    end
  end

  // ==========================================================================
  // Buffer level maxima
  // ==========================================================================

  logic [7:0] tx_level_max;
  logic [7:0] rx_level_max;

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      tx_level_max <= '0;
      rx_level_max <= '0;
    end else begin
      if (read_strobe && request_index == TX_LEVEL) begin
        tx_level_max <= '0;
      end else if (tx_level > tx_level_max) begin
        tx_level_max <= tx_level;
      end

      if (read_strobe && request_index == RX_LEVEL) begin
        rx_level_max <= '0;
      end else if (rx_level > rx_level_max) begin
        rx_level_max <= rx_level;
      end
    end
  end

  // ==========================================================================
  // PM counters
  // ==========================================================================

  logic [COUNTERS-1:0] counter_read;
  logic [15:0]         counter_low  [COUNTERS];
  logic [15:0]         counter_high [COUNTERS];

  for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_read
    assign counter_read[counter] = read_strobe && (request_index == COUNTER_BASE + 8'(2 * counter));
  end

  ohp_pm_counter #(.STEP_BITS(4)) u_bip_err_count (
    .clk       (core_clk),
    .srst_n    (core_srst_n),
    .scan_en   (scan_en),
    .step      (bip_err_valid ? bip_err_count : 4'd0),
    .read_low  (counter_read[0]),
    .low_half  (counter_low[0]),
    .held_high (counter_high[0])
  );

  ohp_pm_counter #(.STEP_BITS(4)) u_bei_count (
    .clk       (core_clk),
    .srst_n    (core_srst_n),
    .scan_en   (scan_en),
    .step      (bei_valid ? bei_count : 4'd0),
    .read_low  (counter_read[1]),
    .low_half  (counter_low[1]),
    .held_high (counter_high[1])
  );

  ohp_pm_counter #(.STEP_BITS(1)) u_biae_count (
    .clk       (core_clk),
    .srst_n    (core_srst_n),
    .scan_en   (scan_en),
    .step      (biae_frame_event),
    .read_low  (counter_read[2]),
    .low_half  (counter_low[2]),
    .held_high (counter_high[2])
  );

  ohp_pm_counter #(.STEP_BITS(1)) u_oof_count (
    .clk       (core_clk),
    .srst_n    (core_srst_n),
    .scan_en   (scan_en),
    .step      (rx_oof_event),
    .read_low  (counter_read[3]),
    .low_half  (counter_low[3]),
    .held_high (counter_high[3])
  );

  ohp_pm_counter #(.STEP_BITS(1)) u_rx_frame_count (
    .clk       (core_clk),
    .srst_n    (core_srst_n),
    .scan_en   (scan_en),
    .step      (rx_frame_event),
    .read_low  (counter_read[4]),
    .low_half  (counter_low[4]),
    .held_high (counter_high[4])
  );

  ohp_pm_counter #(.STEP_BITS(1)) u_tx_frame_count (
    .clk       (core_clk),
    .srst_n    (core_srst_n),
    .scan_en   (scan_en),
    .step      (tx_frame_event),
    .read_low  (counter_read[5]),
    .low_half  (counter_low[5]),
    .held_high (counter_high[5])
  );

  // ==========================================================================
  // Overhead exchange
  // ==========================================================================

  logic        ack_rx_ready;
  logic        ack_tx_commit;
  logic        ack_rx_overrun;
  logic        ack_tx_late;
  logic        rx_ready;
  logic        rx_overrun;
  logic        tx_late;
  logic [7:0]  oh_rx_mfas_held;
  logic [7:0]  oh_rx_tti_held;
  logic [15:0] oh_rx_gcc0_held;

  assign ack_rx_ready   = write_strobe && request_index == OH_ACK && request_data[0];
  assign ack_tx_commit  = write_strobe && request_index == OH_ACK && request_data[1];
  assign ack_rx_overrun = write_strobe && request_index == OH_ACK && request_data[2];
  assign ack_tx_late    = write_strobe && request_index == OH_ACK && request_data[3];

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      oh_rx_mfas_held <= '0;
      oh_rx_tti_held  <= '0;
      oh_rx_gcc0_held <= '0;
    end else if (oh_rx_capture) begin
      oh_rx_mfas_held <= oh_rx_mfas;
      oh_rx_tti_held  <= oh_rx_tti;
      oh_rx_gcc0_held <= oh_rx_gcc0;
    end
  end

  // An acknowledge taken in the capture cycle counts as taken first
  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      rx_ready     <= 1'b0;
      rx_overrun   <= 1'b0;
      tx_late      <= 1'b0;
      oh_tx_commit <= 1'b0;
      oh_req       <= 1'b0;
    end else begin
      rx_ready     <= oh_rx_capture | (rx_ready & !ack_rx_ready);
      rx_overrun   <= (oh_rx_capture & rx_ready & !ack_rx_ready) | (rx_overrun & !ack_rx_overrun);
      tx_late      <= oh_tx_late_event | (tx_late & !ack_tx_late);
      oh_tx_commit <= ack_tx_commit;
      oh_req       <= rx_ready | oh_tx_need;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    read_value = '0;
    case (request_index)
      LANE_INFO:  read_value = {VERSION, 8'(EB_DEPTH)};
      LANE_CTRL:  read_value = 16'(lane_ctrl);
      RX_STATUS:  read_value = {8'h00, rx_mfas_error, rx_dbiae, rx_diae, rx_dbdi,
                                rx_los, rx_lof, !rx_in_frame, rx_in_frame};
      ALARM:      read_value = 16'(alarm);
      IRQ_ENABLE: read_value = 16'(irq_enable);
      RX_MFAS:    read_value = {8'h00, rx_mfas};
      TX_MFAS:    read_value = {8'h00, tx_mfas};
      RX_SM:      read_value = {rx_sm_status, rx_sm_bip};
      LOF_FRAMES: read_value = lof_frames;
      TX_LEVEL:   read_value = {tx_level_max, tx_level};
      RX_LEVEL:   read_value = {rx_level_max, rx_level};
      OH_STATUS:  read_value = {12'h000, tx_late, rx_overrun, oh_tx_need, rx_ready};
      OH_RX_TTI:  read_value = {oh_rx_mfas_held, oh_rx_tti_held};
      OH_RX_GCC0: read_value = oh_rx_gcc0_held;
      OH_TX_MFAS: read_value = {8'h00, oh_tx_mfas};
      OH_TX_TTI:  read_value = {8'h00, oh_tx_tti};
      OH_TX_GCC0: read_value = oh_tx_gcc0;
      default: begin
        for (int counter = 0; counter < COUNTERS; counter++) begin
          if (request_index == COUNTER_BASE + 8'(2 * counter)) begin
            read_value = counter_low[counter];
          end
          if (request_index == COUNTER_BASE + 8'(2 * counter + 1)) begin
            read_value = counter_high[counter];
          end
        end
      end
    endcase
  end

endmodule
