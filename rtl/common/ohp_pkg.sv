// ============================================================================
// ohp_pkg.sv : shared sizes and OTUC frame constants
// ============================================================================

`ifndef OHP_EB_DEPTH
`define OHP_EB_DEPTH 12
`endif

package ohp_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int LANES          = 8;
  localparam int WORD_BITS      = 128;
  localparam int WORD_BYTES     = 16;
  localparam int ROW_WORDS      = 239;
  localparam int FRAME_WORDS    = 956;
  localparam int LANE_CHAINS    = 3;
  localparam int TOP_CHAINS     = 3;
  localparam int SCAN_CHAINS    = LANES * LANE_CHAINS + TOP_CHAINS;

  // ---------------------------------------------------------------- elastic buffers
  localparam int EB_DEPTH       = `OHP_EB_DEPTH;
  localparam int EB_PTR_BITS    = $clog2(2 * EB_DEPTH);

  // ---------------------------------------------------------------- transmit pacing
  // Slots granted at release and first read count, from pointer visibility
  localparam int TX_GRANT       = 0;
  localparam int TX_START       = EB_DEPTH / 2 + 10;

  // ---------------------------------------------------------------- reset pipelines
  localparam int RESET_STAGES   = 3;

  // ---------------------------------------------------------------- overhead bytes of row 0, word 0
  localparam int BYTE_MFAS      = 6;
  localparam int BYTE_SM_TTI    = 7;
  localparam int BYTE_SM_BIP    = 8;
  localparam int BYTE_SM_STATUS = 9;
  localparam int BYTE_GCC0_HI   = 10;
  localparam int BYTE_GCC0_LO   = 11;
  localparam int OTU_OH_BYTES   = 14;

  localparam logic [47:0] FAS_PATTERN = 48'hF6F6F6_282828;
  localparam logic [7:0]  LCK_BYTE    = 8'h55;

  // Byte b of a word sits at bits [127-8b -: 8]
  function automatic logic [7:0] word_byte(input logic [WORD_BITS-1:0] word, input int index);
    return word[WORD_BITS-1-8*index -: 8];
  endfunction

endpackage
