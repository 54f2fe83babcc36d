// ============================================================================
// ohp_rx_monitor.sv : receive buffer read, frame state, LOS and LOF
// ============================================================================

module ohp_rx_monitor
  import ohp_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_srst_n,
  input  logic                 scan_en,

  // receive buffer read side
  input  logic                 read_ready,
  input  logic [WORD_BITS+1:0] read_data,
  input  logic                 read_overflow,
  output logic                 read_enable,

  // framer state from rx_clk
  input  logic                 rx_in_frame,

  input  logic [15:0]          lof_frames,

  // word stream to the overhead units
  output logic [WORD_BITS-1:0] word,
  output logic                 word_frame_start,
  output logic                 word_row_start,
  output logic                 word_deliver,

  // system receive port
  output logic [WORD_BITS-1:0] sys_rx_data,
  output logic                 sys_rx_valid,
  output logic                 sys_rx_sof,
  output logic                 sys_rx_inframe,

  // state and events
  output logic                 in_frame,
  output logic                 lof,
  output logic                 los,
  output logic                 bdi_request,
  output logic                 oof_event,
  output logic                 lof_event,
  output logic                 los_event
);

  localparam int LOS_CYCLES   = 64;
  localparam int FRAME_CYCLES = 1308;

  // ==========================================================================
  // Buffer read stage
  // ==========================================================================

  // The line cannot be stalled, so a word is read as soon as it is visible
  assign read_enable = read_ready;

  logic                 read_clk_gated;
  logic                 read_valid;
  logic [WORD_BITS+1:0] read_word;

  ohp_clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (read_ready),
    .test_enable (scan_en),
    .gated_clk   (read_clk_gated)
  );

  always_ff @(posedge read_clk_gated) begin
    read_word <= read_data;
  end

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_ready;
    end
  end

  assign word             = read_word[WORD_BITS-1:0];
  assign word_frame_start = read_word[WORD_BITS+1];
  assign word_row_start   = read_word[WORD_BITS];

  // ==========================================================================
  // Frame state and LOS
  // ==========================================================================

  logic       rx_in_frame_seen;
  logic [5:0] idle_cycles;
  logic       los_trip;
  logic       frame_enter;
  logic       frame_leave;
  logic       in_frame_next;

  ohp_sync u_in_frame_sync (
    .clk      (core_clk),
    .srst_n   (core_srst_n),
    .async_in (rx_in_frame),
    .sync_out (rx_in_frame_seen)
  );

  assign los_trip      = in_frame & !read_valid & (idle_cycles == 6'(LOS_CYCLES - 1));
  assign frame_enter   = !in_frame & read_valid & word_frame_start & rx_in_frame_seen;
  assign frame_leave   = in_frame & (!rx_in_frame_seen | los_trip | read_overflow);
  assign in_frame_next = frame_enter | (in_frame & !frame_leave);
  assign word_deliver  = read_valid & in_frame_next;

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      in_frame    <= 1'b0;
      idle_cycles <= '0;
      los         <= 1'b0;
      oof_event   <= 1'b0;
      los_event   <= 1'b0;
    end else begin
      in_frame  <= in_frame_next;
      oof_event <= frame_leave;
      los_event <= los_trip & !los;

      if (!in_frame || read_valid) begin
        idle_cycles <= '0;
      end else if (!los_trip) begin
        idle_cycles <= idle_cycles + 1'b1;
      end

      if (read_valid) begin
        los <= 1'b0;
      end else if (los_trip) begin
        los <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // LOF timer
  // ==========================================================================

  // Frame periods are counted in the state held since the last change. LOF is
  // declared after lof_frames periods out of frame and cleared after as many
  // periods in frame.

  logic [10:0] period_cycles;
  logic [15:0] state_periods;
  logic        state_held;
  logic        period_end;

  assign period_end = (period_cycles == 11'(FRAME_CYCLES - 1));
  assign state_held = (state_periods >= lof_frames);

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      period_cycles <= '0;
      state_periods <= '0;
      lof           <= 1'b0;
      lof_event     <= 1'b0;
    end else begin
      lof_event <= !lof & !in_frame & state_held;

      if (in_frame != in_frame_next) begin
        period_cycles <= '0;
        state_periods <= '0;
      end else if (period_end) begin
        period_cycles <= '0;
        if (!state_held) begin
          state_periods <= state_periods + 1'b1;
        end
      end else begin
        period_cycles <= period_cycles + 1'b1;
      end

      if (state_held) begin
        lof <= !in_frame;
      end
    end
  end

  // BDI toward the far end
  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      bdi_request <= 1'b1;
    end else begin
      bdi_request <= !in_frame_next | lof | los;
    end
  end

  // ==========================================================================
  // System receive register
  // ==========================================================================

  logic sys_clk_gated;

  ohp_clock_gate u_sys_gate (
    .clk         (core_clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (sys_clk_gated)
  );

  always_ff @(posedge sys_clk_gated) begin
    sys_rx_data <= word;
  end

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      sys_rx_valid   <= 1'b0;
      sys_rx_sof     <= 1'b0;
      sys_rx_inframe <= 1'b0;
    end else begin
      sys_rx_valid   <= word_deliver;
      sys_rx_sof     <= word_deliver & word_frame_start;
      sys_rx_inframe <= in_frame_next;
    end
  end

endmodule
