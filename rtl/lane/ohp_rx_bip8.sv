// ============================================================================
// ohp_rx_bip8.sv : receive SM BIP-8 check over the OPU area
// ============================================================================

module ohp_rx_bip8
  import ohp_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_srst_n,

  input  logic [WORD_BITS-1:0] word,
  input  logic                 word_frame_start,
  input  logic                 word_row_start,
  input  logic                 word_deliver,
  input  logic                 in_frame,

  output logic [3:0]           bip_err_count,
  output logic                 bip_err_valid
);

  // ==========================================================================
  // Stage 1: fold the word to one byte
  // ==========================================================================

  logic [7:0] word_parity;
  logic [7:0] folded;
  logic       folded_valid;
  logic       folded_frame_start;
  logic [7:0] received_bip;

  // Bytes 0 to 13 of word 0 of every row are outside the OPU area
  always_comb begin
    word_parity = '0;
    for (int byte_index = 0; byte_index < WORD_BYTES; byte_index++) begin
      if (!word_row_start || byte_index >= OTU_OH_BYTES) begin
        word_parity = word_parity ^ word_byte(word, byte_index);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    folded <= word_parity;
    if (word_deliver && word_frame_start) begin
      received_bip <= word_byte(word, BYTE_SM_BIP);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      folded_valid       <= 1'b0;
      folded_frame_start <= 1'b0;
    end else begin
      folded_valid       <= word_deliver;
      folded_frame_start <= word_deliver & word_frame_start;
    end
  end

  // ==========================================================================
  // Stage 2: accumulate and compare two frames later
  // ==========================================================================

  // The BIP-8 byte of frame i+2 covers frame i. At the start of frame i+2
  // frame_bip still holds the sum of frame i and the accumulator holds i+1.

  logic [7:0] accumulator;
  logic [7:0] frame_bip;
  logic [1:0] frames_seen;
  logic [7:0] error_bits;
  logic       error_valid;

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      accumulator <= '0;
      frame_bip   <= '0;
      frames_seen <= '0;
      error_bits  <= '0;
      error_valid <= 1'b0;
    end else begin
      error_valid <= folded_frame_start;

      if (folded_frame_start) begin
        frame_bip   <= accumulator;
        accumulator <= folded;
        error_bits  <= (frames_seen == 2'd2) ? (received_bip ^ frame_bip) : '0;
      end else if (folded_valid) begin
        accumulator <= accumulator ^ folded;
      end

      if (!in_frame) begin
        frames_seen <= '0;
      end else if (folded_frame_start && frames_seen != 2'd2) begin
        frames_seen <= frames_seen + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Stage 3: error count
  // ==========================================================================

  logic [3:0] error_total;

  always_comb begin
    error_total = '0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      error_total = error_total + 4'(error_bits[bit_index]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      bip_err_count <= '0;
      bip_err_valid <= 1'b0;
    end else begin
      bip_err_count <= error_total;
      bip_err_valid <= error_valid;
    end
  end

endmodule
