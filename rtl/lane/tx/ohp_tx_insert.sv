// ============================================================================
// ohp_tx_insert.sv : overhead insertion, AIS/LCK and overhead exchange
// ============================================================================

module ohp_tx_insert
  import ohp_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_srst_n,
  input  logic                 scan_en,

  // cycle 2 word
  input  logic [WORD_BITS-1:0] word,
  input  logic                 word_valid,
  input  logic                 word_frame_start,
  input  logic                 word_row_start,
  input  logic                 word_ais,
  input  logic                 word_lck,
  input  logic [7:0]           word_mfas,
  input  logic                 word_bdi,
  input  logic                 word_iae,
  input  logic [3:0]           bei_field,
  input  logic [7:0]           bip_value,
  input  logic                 ctrl_bip_invert,

  // overhead exchange
  output logic                 oh_tx_need,
  output logic [7:0]           oh_tx_mfas,
  input  logic [7:0]           oh_tx_tti,
  input  logic [15:0]          oh_tx_gcc0,
  input  logic                 oh_tx_commit,
  output logic                 oh_tx_late_event,

  // cycle 3 word, written to the transmit buffer
  output logic [WORD_BITS-1:0] sent,
  output logic                 sent_valid,
  output logic                 sent_frame_start,
  output logic                 sent_row_start
);

  // ==========================================================================
  // Row 0 overhead, bytes 0 to 13
  // ==========================================================================

  logic [7:0]   sm_status;
  logic [7:0]   sm_bip;
  logic [111:0] overhead;

  assign sm_status = {bei_field, word_bdi, word_iae, 2'b00};
  assign sm_bip    = bip_value ^ {8{ctrl_bip_invert}};

  // Bytes 12 and 13 are reserved and pass through
  assign overhead = {FAS_PATTERN,
                     word_mfas,
                     oh_tx_tti,
                     sm_bip,
                     sm_status,
                     oh_tx_gcc0,
                     word[WORD_BITS-8*12-1 -: 16]};

  // ==========================================================================
  // Insertion and substitution
  // ==========================================================================

  // AIS and LCK replace every byte but the row 0 overhead of word 0, so the
  // ODU overhead of rows 1 to 3 is replaced as well
  logic [7:0]           pattern;
  logic                 substitute;
  logic [WORD_BITS-1:0] outgoing;

  assign pattern    = word_ais ? 8'hFF : LCK_BYTE;
  assign substitute = word_ais | word_lck;

  always_comb begin
    for (int index = 0; index < WORD_BYTES; index++) begin
      if (word_frame_start && index < OTU_OH_BYTES) begin
        outgoing[WORD_BITS-1-8*index -: 8] = overhead[111-8*index -: 8];
      end else if (substitute) begin
        outgoing[WORD_BITS-1-8*index -: 8] = pattern;
      end else begin
        outgoing[WORD_BITS-1-8*index -: 8] = word_byte(word, index);
      end
    end
  end

  // ==========================================================================
  // Cycle 3 registers
  // ==========================================================================

  logic sent_clk;

  ohp_clock_gate u_sent_gate (
    .clk         (core_clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (sent_clk)
  );

  always_ff @(posedge sent_clk) begin
    sent <= outgoing;
  end

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      sent_valid       <= 1'b0;
      sent_frame_start <= 1'b0;
      sent_row_start   <= 1'b0;
    end else begin
      sent_valid       <= word_valid;
      sent_frame_start <= word_frame_start;
      sent_row_start   <= word_row_start;
    end
  end

  // ==========================================================================
  // Overhead exchange
  // ==========================================================================

  // need rises as frame f enters cycle 3 and asks for the bytes of f+1. A
  // commit in the same cycle as the next frame start still counts as on time.
  logic next_frame;

  assign next_frame = word_valid & word_frame_start;

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      oh_tx_need       <= 1'b0;
      oh_tx_mfas       <= '0;
      oh_tx_late_event <= 1'b0;
    end else begin
      oh_tx_late_event <= next_frame & oh_tx_need & !oh_tx_commit;
      if (next_frame) begin
        oh_tx_need <= 1'b1;
        oh_tx_mfas <= word_mfas + 8'd1;
      end else if (oh_tx_commit) begin
        oh_tx_need <= 1'b0;
      end
    end
  end

endmodule
