// ============================================================================
// ohp_tx_align.sv : transmit input register, frame count and MFAS
// ============================================================================

module ohp_tx_align
  import ohp_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_srst_n,
  input  logic                 scan_en,

  // lane transmit port
  input  logic [WORD_BITS-1:0] sys_tx_data,
  input  logic                 sys_tx_valid,
  input  logic                 sys_tx_sof,

  // controls
  input  logic                 ctrl_ais,
  input  logic                 ctrl_lck,
  input  logic                 ctrl_bdi_force,
  input  logic                 ctrl_iae_force,
  input  logic                 rx_bdi_request,

  // frame start seen in cycle 1, for the BEI accumulator
  output logic                 frame_start_taken,

  // cycle 2 word and overhead selection
  output logic [WORD_BITS-1:0] word,
  output logic                 word_valid,
  output logic                 word_frame_start,
  output logic                 word_row_start,
  output logic                 word_ais,
  output logic                 word_lck,
  output logic [7:0]           word_mfas,
  output logic                 word_bdi,
  output logic                 word_iae,

  // events
  output logic                 sof_misplaced_event,
  output logic                 mfas_error_event
);

  localparam logic [9:0] LAST_WORD = 10'(FRAME_WORDS - 1);
  localparam logic [9:0] ROW_1     = 10'(ROW_WORDS);
  localparam logic [9:0] ROW_2     = 10'(2 * ROW_WORDS);
  localparam logic [9:0] ROW_3     = 10'(3 * ROW_WORDS);
  localparam int         IAE_HOLD  = 16;

  // ==========================================================================
  // Lane input register (cycle 1)
  // ==========================================================================

  logic [WORD_BITS-1:0] in_data;
  logic                 in_valid;
  logic                 in_sof;

  always_ff @(posedge core_clk) begin
    in_data <= sys_tx_data;
  end

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      in_valid <= 1'b0;
      in_sof   <= 1'b0;
    end else begin
      in_valid <= sys_tx_valid;
      in_sof   <= sys_tx_valid & sys_tx_sof;
    end
  end

  // ==========================================================================
  // Frame word count
  // ==========================================================================

  // Position of the next word, restarted by every sof
  logic [9:0] word_count;
  logic       aligned;
  logic       at_frame_start;
  logic       at_row_start;
  logic       misplaced;

  assign at_frame_start = in_sof | (aligned & (word_count == '0));
  assign at_row_start   = at_frame_start
                        | (aligned & ((word_count == ROW_1) | (word_count == ROW_2) | (word_count == ROW_3)));
  assign misplaced      = in_sof & aligned & (word_count != '0);

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      word_count <= '0;
      aligned    <= 1'b0;
    end else if (in_valid) begin
      if (in_sof) begin
        word_count <= 10'd1;
        aligned    <= 1'b1;
      end else if (aligned) begin
        word_count <= (word_count == LAST_WORD) ? '0 : word_count + 10'd1;
      end
    end
  end

  assign frame_start_taken = in_valid & at_frame_start;

  // ==========================================================================
  // MFAS
  // ==========================================================================

  // A frame started by the framer's sof takes its MFAS from byte 6. A frame
  // start reached by counting alone sends the next value of the count.
  logic [7:0] framer_mfas;
  logic [7:0] mfas_expected;
  logic       mfas_known;
  logic [7:0] mfas_sent;

  assign framer_mfas = word_byte(in_data, BYTE_MFAS);
  assign mfas_sent   = in_sof ? framer_mfas : mfas_expected;

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      mfas_expected <= '0;
      mfas_known    <= 1'b0;
    end else if (frame_start_taken) begin
      mfas_expected <= mfas_sent + 8'd1;
      mfas_known    <= mfas_known | in_sof;
    end
  end

  // ==========================================================================
  // IAE after a realignment
  // ==========================================================================

  logic [3:0] iae_frames;

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      iae_frames <= '0;
    end else if (frame_start_taken) begin
      if (misplaced) begin
        iae_frames <= 4'(IAE_HOLD - 1);
      end else if (iae_frames != '0) begin
        iae_frames <= iae_frames - 4'd1;
      end
    end
  end

  // ==========================================================================
  // Cycle 2 registers
  // ==========================================================================

  logic word_clk;

  ohp_clock_gate u_word_gate (
    .clk         (core_clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= in_data;
  end

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      word_valid       <= 1'b0;
      word_frame_start <= 1'b0;
      word_row_start   <= 1'b0;
      word_ais         <= 1'b0;
      word_lck         <= 1'b0;
      word_mfas        <= '0;
      word_bdi         <= 1'b0;
      word_iae         <= 1'b0;
    end else begin
      word_valid       <= in_valid;
      word_frame_start <= in_valid & at_frame_start;
      word_row_start   <= in_valid & at_row_start;
      word_ais         <= ctrl_ais;
      word_lck         <= ctrl_lck & !ctrl_ais;
      word_bdi         <= rx_bdi_request | ctrl_bdi_force;
      if (frame_start_taken) begin
        word_mfas <= mfas_sent;
        word_iae  <= ctrl_iae_force | misplaced | (iae_frames != '0);
      end
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      sof_misplaced_event <= 1'b0;
      mfas_error_event    <= 1'b0;
    end else begin
      sof_misplaced_event <= in_valid & misplaced;
      mfas_error_event    <= in_valid & in_sof & mfas_known & (framer_mfas != mfas_expected);
    end
  end

endmodule
