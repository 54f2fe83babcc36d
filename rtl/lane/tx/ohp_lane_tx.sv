// ============================================================================
// ohp_lane_tx.sv : lane transmit path, framer words to line
// ============================================================================

module ohp_lane_tx
  import ohp_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_srst_n,
  input  logic         tx_clk,
  input  logic         tx_srst_n,
  input  logic         scan_en,
  input  logic         test_mode,

  // lane ports
  input  logic [127:0] sys_tx_data,
  input  logic         sys_tx_valid,
  input  logic         sys_tx_sof,
  output logic [127:0] line_tx_data,
  output logic         line_tx_valid,

  // receive side
  input  logic [3:0]   bip_err_count,
  input  logic         bip_err_valid,
  input  logic         rx_biae_request,
  input  logic         rx_bdi_request,

  // lane controls
  input  logic         ctrl_ais,
  input  logic         ctrl_lck,
  input  logic         ctrl_bdi_force,
  input  logic         ctrl_iae_force,
  input  logic         ctrl_bip_invert,

  // overhead exchange
  output logic         oh_tx_need,
  output logic [7:0]   oh_tx_mfas,
  input  logic [7:0]   oh_tx_tti,
  input  logic [15:0]  oh_tx_gcc0,
  input  logic         oh_tx_commit,

  // core_clk events and status
  output logic         oh_tx_late_event,
  output logic         tx_frame_event,
  output logic         tx_sof_misplaced_event,
  output logic         tx_mfas_error_event,
  output logic         tx_underflow_event,
  output logic         tx_loss_event,
  output logic [7:0]   tx_mfas,
  output logic [7:0]   tx_level
);

  localparam int LEVEL_BITS = 5;

  // ==========================================================================
  // Cycles 1 and 2: input register, frame count, MFAS
  // ==========================================================================

  logic                 frame_start_taken;
  logic [WORD_BITS-1:0] word;
  logic                 word_valid;
  logic                 word_frame_start;
  logic                 word_row_start;
  logic                 word_ais;
  logic                 word_lck;
  logic [7:0]           word_mfas;
  logic                 word_bdi;
  logic                 word_iae;

  ohp_tx_align u_align (
    .core_clk            (core_clk),
    .core_srst_n         (core_srst_n),
    .scan_en             (scan_en),
    .sys_tx_data         (sys_tx_data),
    .sys_tx_valid        (sys_tx_valid),
    .sys_tx_sof          (sys_tx_sof),
    .ctrl_ais            (ctrl_ais),
    .ctrl_lck            (ctrl_lck),
    .ctrl_bdi_force      (ctrl_bdi_force),
    .ctrl_iae_force      (ctrl_iae_force),
    .rx_bdi_request      (rx_bdi_request),
    .frame_start_taken   (frame_start_taken),
    .word                (word),
    .word_valid          (word_valid),
    .word_frame_start    (word_frame_start),
    .word_row_start      (word_row_start),
    .word_ais            (word_ais),
    .word_lck            (word_lck),
    .word_mfas           (word_mfas),
    .word_bdi            (word_bdi),
    .word_iae            (word_iae),
    .sof_misplaced_event (tx_sof_misplaced_event),
    .mfas_error_event    (tx_mfas_error_event)
  );

  logic [3:0] bei_field;

  ohp_tx_bei u_bei (
    .core_clk          (core_clk),
    .core_srst_n       (core_srst_n),
    .bip_err_count     (bip_err_count),
    .bip_err_valid     (bip_err_valid),
    .rx_biae_request   (rx_biae_request),
    .frame_start_taken (frame_start_taken),
    .bei_field         (bei_field)
  );

  // ==========================================================================
  // Cycle 3: overhead inserted, AIS/LCK substituted
  // ==========================================================================

  logic [WORD_BITS-1:0] sent;
  logic                 sent_valid;
  logic                 sent_frame_start;
  logic                 sent_row_start;
  logic [7:0]           bip_value;

  ohp_tx_insert u_insert (
    .core_clk         (core_clk),
    .core_srst_n      (core_srst_n),
    .scan_en          (scan_en),
    .word             (word),
    .word_valid       (word_valid),
    .word_frame_start (word_frame_start),
    .word_row_start   (word_row_start),
    .word_ais         (word_ais),
    .word_lck         (word_lck),
    .word_mfas        (word_mfas),
    .word_bdi         (word_bdi),
    .word_iae         (word_iae),
    .bei_field        (bei_field),
    .bip_value        (bip_value),
    .ctrl_bip_invert  (ctrl_bip_invert),
    .oh_tx_need       (oh_tx_need),
    .oh_tx_mfas       (oh_tx_mfas),
    .oh_tx_tti        (oh_tx_tti),
    .oh_tx_gcc0       (oh_tx_gcc0),
    .oh_tx_commit     (oh_tx_commit),
    .oh_tx_late_event (oh_tx_late_event),
    .sent             (sent),
    .sent_valid       (sent_valid),
    .sent_frame_start (sent_frame_start),
    .sent_row_start   (sent_row_start)
  );

  ohp_tx_bip8 u_bip8 (
    .core_clk         (core_clk),
    .core_srst_n      (core_srst_n),
    .sent             (sent),
    .sent_valid       (sent_valid),
    .sent_frame_start (sent_frame_start),
    .sent_row_start   (sent_row_start),
    .bip_value        (bip_value)
  );

  // ==========================================================================
  // Cycle 4: transmit buffer write
  // ==========================================================================

  logic                  write_loss;
  logic [LEVEL_BITS-1:0] write_level;
  logic                  read_enable;
  logic                  read_ready;
  logic                  write_active;
  logic [WORD_BITS-1:0]  read_data;
  logic [LEVEL_BITS-1:0] read_level;
  logic                  read_overflow;

  ohp_elastic_buffer #(
    .WIDTH                (WORD_BITS),
    .DEPTH                (EB_DEPTH),
    .LEVEL_BITS           (LEVEL_BITS),
    .READ_VIEW_REGISTERED (1'b0)
  ) u_buffer (
    .write_clk     (core_clk),
    .write_srst_n  (core_srst_n),
    .read_clk      (tx_clk),
    .read_srst_n   (tx_srst_n),
    .scan_en       (scan_en),
    .write_valid   (sent_valid),
    .write_data    (sent),
    .write_loss    (write_loss),
    .write_level   (write_level),
    .read_enable   (read_enable),
    .read_ready    (read_ready),
    .read_write_active (write_active),
    .read_data     (read_data),
    .read_level    (read_level),
    .read_overflow (read_overflow)
  );

  assign tx_level = 8'(write_level);

  // Read-side level and test_mode are not used
  logic unused_inputs;
  assign unused_inputs = ^{read_level, test_mode};

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      tx_frame_event <= 1'b0;
      tx_mfas        <= '0;
    end else begin
      tx_frame_event <= sent_valid & sent_frame_start;
      if (sent_valid && sent_frame_start) begin
        tx_mfas <= word_byte(sent, BYTE_MFAS);
      end
    end
  end

  // ==========================================================================
  // Line side on tx_clk
  // ==========================================================================

  logic overflow_event;

  ohp_tx_line u_line (
    .tx_clk          (tx_clk),
    .tx_srst_n       (tx_srst_n),
    .core_clk        (core_clk),
    .core_srst_n     (core_srst_n),
    .scan_en         (scan_en),
    .read_ready      (read_ready),
    .write_active    (write_active),
    .read_data       (read_data),
    .read_overflow   (read_overflow),
    .read_enable     (read_enable),
    .line_tx_data    (line_tx_data),
    .line_tx_valid   (line_tx_valid),
    .underflow_event (tx_underflow_event),
    .overflow_event  (overflow_event)
  );

  // Words are lost when the buffer discards a write during a reset of either
  // side, or when an overflow restarts its read side
  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      tx_loss_event <= 1'b0;
    end else begin
      tx_loss_event <= write_loss | overflow_event;
    end
  end

  // ==========================================================================
  // Pipeline latency
  // ==========================================================================

  // The top input register is cycle 0, so a word taken at the lane port must
  // reach the buffer write three cycles later (4 of the 7 the framer allows)
  assert_write_latency : assert property (@(posedge core_clk)
    $past(core_srst_n, 1) && $past(core_srst_n, 2) && $past(core_srst_n, 3)
    |-> (sent_valid == $past(sys_tx_valid, 3)));

  assert_sof_latency : assert property (@(posedge core_clk)
    $past(core_srst_n, 1) && $past(core_srst_n, 2) && $past(core_srst_n, 3)
    && $past(sys_tx_valid && sys_tx_sof, 3) |-> sent_frame_start);

endmodule
