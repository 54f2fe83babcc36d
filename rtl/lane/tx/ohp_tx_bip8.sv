// ============================================================================
// ohp_tx_bip8.sv : transmit SM BIP-8 over the OPU area as sent
// ============================================================================

module ohp_tx_bip8
  import ohp_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_srst_n,

  // cycle 3 word as written to the buffer
  input  logic [WORD_BITS-1:0] sent,
  input  logic                 sent_valid,
  input  logic                 sent_frame_start,
  input  logic                 sent_row_start,

  // BIP-8 of the frame before the last frame start
  output logic [7:0]           bip_value
);

  // ==========================================================================
  // Word parity
  // ==========================================================================

  // Bytes 0 to 13 of word 0 of each row are outside the OPU area
  logic [7:0] word_parity;

  always_comb begin
    word_parity = '0;
    for (int index = 0; index < WORD_BYTES; index++) begin
      if (!(sent_row_start && index < OTU_OH_BYTES)) begin
        word_parity = word_parity ^ word_byte(sent, index);
      end
    end
  end

  logic [7:0] parity;
  logic       parity_frame_start;

  // Zero between words, so a frame can be closed without testing valid
  always_ff @(posedge core_clk) begin
    parity <= sent_valid ? word_parity : '0;
  end

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      parity_frame_start <= 1'b0;
    end else begin
      parity_frame_start <= sent_valid & sent_frame_start;
    end
  end

  // ==========================================================================
  // Frame accumulation
  // ==========================================================================

  // frame_parity holds the frame in progress up to the word before parity
  logic [7:0] frame_parity;
  logic [7:0] frame_held;

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      frame_parity <= '0;
      frame_held   <= '0;
    end else begin
      if (parity_frame_start) begin
        frame_parity <= parity;
        frame_held   <= frame_parity;
      end else begin
        frame_parity <= frame_parity ^ parity;
      end
    end
  end

  // The insert stage reads the value for the cycle 2 word. A frame start that
  // is still in sent or parity has not reached frame_held yet, so frames of
  // one or two words take the value from the registers ahead of it.
  logic       sent_start;
  logic [7:0] frame_closing;

  assign sent_start    = sent_valid & sent_frame_start;
  assign frame_closing = parity_frame_start ? parity : frame_parity ^ parity;

  always_comb begin
    if (sent_start) begin
      bip_value = frame_closing;
    end else if (parity_frame_start) begin
      bip_value = frame_parity;
    end else begin
      bip_value = frame_held;
    end
  end

endmodule
