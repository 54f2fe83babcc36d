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

  // BIP-8 of the last complete frame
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
  logic       parity_valid;
  logic       parity_frame_start;

  always_ff @(posedge core_clk) begin
    parity <= word_parity;
  end

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      parity_valid       <= 1'b0;
      parity_frame_start <= 1'b0;
    end else begin
      parity_valid       <= sent_valid;
      parity_frame_start <= sent_valid & sent_frame_start;
    end
  end

  // ==========================================================================
  // Frame accumulation
  // ==========================================================================

  // bip_value changes two cycles after word 0 of frame i+1 has been sent, so
  // it still holds frame i when word 0 of frame i+2 is built
  logic [7:0] frame_parity;

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      frame_parity <= '0;
      bip_value    <= '0;
    end else if (parity_valid) begin
      if (parity_frame_start) begin
        frame_parity <= parity;
        bip_value    <= frame_parity;
      end else begin
        frame_parity <= frame_parity ^ parity;
      end
    end
  end

endmodule
