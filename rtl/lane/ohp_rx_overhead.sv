// ============================================================================
// ohp_rx_overhead.sv : MFAS check, SM and GCC0 extraction, defects
// ============================================================================

module ohp_rx_overhead
  import ohp_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_srst_n,

  input  logic [WORD_BITS-1:0] word,
  input  logic                 word_frame_start,
  input  logic                 word_deliver,
  input  logic                 in_frame,

  // last frame
  output logic [7:0]           rx_mfas,
  output logic [7:0]           rx_sm_status,
  output logic [7:0]           rx_sm_bip,
  output logic                 mfas_error,
  output logic                 dbdi,
  output logic                 diae,
  output logic                 dbiae,
  output logic                 rx_biae_request,

  // overhead exchange capture
  output logic                 oh_capture,
  output logic [7:0]           oh_mfas,
  output logic [7:0]           oh_tti,
  output logic [15:0]          oh_gcc0,

  // events, one per frame at most
  output logic                 frame_event,
  output logic                 mfas_error_event,
  output logic                 bdi_event,
  output logic                 iae_event,
  output logic                 biae_event,
  output logic [3:0]           bei_count,
  output logic                 bei_valid,
  output logic                 biae_frame_event
);

  // ==========================================================================
  // Row 0 overhead capture
  // ==========================================================================

  logic        header_valid;
  logic [7:0]  header_mfas;
  logic [7:0]  header_tti;
  logic [7:0]  header_bip;
  logic [7:0]  header_status;
  logic [15:0] header_gcc0;

  always_ff @(posedge core_clk) begin
    if (word_deliver && word_frame_start) begin
      header_mfas   <= word_byte(word, BYTE_MFAS);
      header_tti    <= word_byte(word, BYTE_SM_TTI);
      header_bip    <= word_byte(word, BYTE_SM_BIP);
      header_status <= word_byte(word, BYTE_SM_STATUS);
      header_gcc0   <= {word_byte(word, BYTE_GCC0_HI), word_byte(word, BYTE_GCC0_LO)};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      header_valid <= 1'b0;
    end else begin
      header_valid <= word_deliver & word_frame_start;
    end
  end

  // ==========================================================================
  // MFAS and status byte
  // ==========================================================================

  logic [3:0] header_bei;
  logic       header_biae;
  logic       mfas_known;
  logic       mfas_mismatch;

  assign header_bei    = header_status[7:4];
  assign header_biae   = (header_bei == 4'b1011);
  assign mfas_mismatch = (header_mfas != rx_mfas + 1'b1);

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      rx_mfas          <= '0;
      rx_sm_status     <= '0;
      rx_sm_bip        <= '0;
      mfas_known       <= 1'b0;
      mfas_error       <= 1'b0;
      rx_biae_request  <= 1'b0;
      frame_event      <= 1'b0;
      mfas_error_event <= 1'b0;
      bei_count        <= '0;
      bei_valid        <= 1'b0;
      biae_frame_event <= 1'b0;
    end else begin
      frame_event      <= header_valid;
      mfas_error_event <= header_valid & mfas_known & mfas_mismatch;
      bei_valid        <= header_valid;
      bei_count        <= (header_bei <= 4'd8) ? header_bei : 4'd0;
      biae_frame_event <= header_valid & header_biae;

      if (header_valid) begin
        rx_mfas      <= header_mfas;
        rx_sm_status <= header_status;
        rx_sm_bip    <= header_bip;
      end

      if (!in_frame) begin
        mfas_known      <= 1'b0;
        mfas_error      <= 1'b0;
        rx_biae_request <= 1'b0;
      end else if (header_valid) begin
        mfas_known      <= 1'b1;
        mfas_error      <= mfas_known & mfas_mismatch;
        rx_biae_request <= header_status[2];
      end
    end
  end

  // ==========================================================================
  // Overhead exchange
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (header_valid) begin
      oh_mfas <= header_mfas;
      oh_tti  <= header_tti;
      oh_gcc0 <= header_gcc0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      oh_capture <= 1'b0;
    end else begin
      oh_capture <= header_valid;
    end
  end

  // ==========================================================================
  // Defects
  // ==========================================================================

  ohp_persistence #(.FRAMES(5)) u_bdi (
    .clk          (core_clk),
    .srst_n       (core_srst_n),
    .clear        (!in_frame),
    .sample_valid (header_valid),
    .sample       (header_status[3]),
    .defect       (dbdi),
    .rise_event   (bdi_event)
  );

  ohp_persistence #(.FRAMES(5)) u_iae (
    .clk          (core_clk),
    .srst_n       (core_srst_n),
    .clear        (!in_frame),
    .sample_valid (header_valid),
    .sample       (header_status[2]),
    .defect       (diae),
    .rise_event   (iae_event)
  );

  // dBIAE takes three frames, against five for dBDI and dIAE
  ohp_persistence #(.FRAMES(3)) u_biae (
    .clk          (core_clk),
    .srst_n       (core_srst_n),
    .clear        (!in_frame),
    .sample_valid (header_valid),
    .sample       (header_biae),
    .defect       (dbiae),
    .rise_event   (biae_event)
  );

endmodule
