// ============================================================================
// ohp_byte_shifter.sv : 16-way byte select from a two-word window
// ============================================================================

module ohp_byte_shifter
  import ohp_pkg::*;
(
  input  logic [2*WORD_BITS-1:0] window,
  input  logic [3:0]             offset,
  output logic [WORD_BITS-1:0]   word
);

  // Byte b of the result is window byte offset + b, first on the line at the top
  always_comb begin
    word = '0;
    for (int shift = 0; shift < WORD_BYTES; shift++) begin
      if (offset == 4'(shift)) begin
        word = window[2*WORD_BITS-1-8*shift -: WORD_BITS];
      end
    end
  end

endmodule
