// ============================================================================
// ohp_tb_pkg.sv : testbench frame content and common types
// ============================================================================

package ohp_tb_pkg;

  import ohp_pkg::*;

  typedef logic [127:0] word_t;

  // ---------------------------------------------------------------- expectation modes
  localparam int EXPECT_CLEAR = 0;
  localparam int EXPECT_SET   = 1;
  localparam int EXPECT_ANY   = 2;

  localparam int SUBST_NONE   = 0;
  localparam int SUBST_AIS    = 1;
  localparam int SUBST_LCK    = 2;
  localparam int SUBST_ANY    = 3;

  localparam int GCC0_ZERO    = 0;
  localparam int GCC0_RING    = 1;
  localparam int GCC0_ANY     = 2;

  localparam int RECEIVE      = 0;
  localparam int TRANSMIT     = 1;

  localparam logic [3:0] BEI_BIAE = 4'b1011;

  // ---------------------------------------------------------------- per-lane line controls
  // Frame numbers are absolute; an injection applies to the frame of that number.
  // A stopped clock loses the words of its missing edges, a held one resumes
  // where it stopped.
  typedef struct packed {
    logic        silent;
    logic        clock_stop;
    logic        clock_hold;
    logic [3:0]  byte_shift;
    logic [7:0]  gap_every;
    logic [5:0]  fas_error_bytes;
    logic [3:0]  bei;
    logic        bdi;
    logic        iae;
    logic [31:0] fas_error_first;
    logic [31:0] fas_error_last;
    logic [31:0] flip_frame;
    logic [3:0]  flip_bits;
    logic [31:0] bip_mask_frame;
    logic [7:0]  bip_mask;
    logic [31:0] bei_frame;
    logic [3:0]  bei_once;
  } line_ctrl_t;

  // ---------------------------------------------------------------- per-lane transmit expectations
  typedef struct packed {
    logic [1:0]  bdi;
    logic [1:0]  iae;
    logic [1:0]  bei;
    logic [1:0]  subst;
    logic [1:0]  gcc0;
    logic        bip_invert;
    logic        bip_check;
    logic        steady;
  } tx_expect_t;

  // ---------------------------------------------------------------- byte access
  function automatic logic [7:0] get_byte(word_t word, int index);
    return word[127 - 8 * index -: 8];
  endfunction

  function automatic word_t set_byte(word_t word, int index, logic [7:0] value);
    word_t result;
    result = word;
    result[127 - 8 * index -: 8] = value;
    return result;
  endfunction

  function automatic bit is_row_start(int index);
    return (index % ROW_WORDS) == 0;
  endfunction

  // ---------------------------------------------------------------- payload hash
  // Same hash as the reference model, so the vector file checks both.
  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic word_t payload_word(int direction, int lane, int frame, int index);
    logic [31:0] seed;
    word_t       word;
    seed = 32'(direction) * 32'h27D4EB2F + 32'(lane) * 32'h9E3779B1
         + 32'(frame) * 32'h85EBCA77 + 32'(index) * 32'hC2B2AE3D;
    for (int chunk = 0; chunk < 4; chunk++) begin
      word[127 - 32 * chunk -: 32] = mix32(seed + 32'(chunk) * 32'h165667B1);
    end
    return word;
  endfunction

  function automatic logic [7:0] rx_trace_byte(int lane, int index);
    return 8'(8'h41 + 32 * lane + 3 * index);
  endfunction

  function automatic logic [7:0] tx_trace_byte(int lane, int index);
    return 8'(8'h80 + 16 * lane + 5 * index);
  endfunction

  function automatic logic [15:0] rx_gcc0(int lane, int frame);
    return {8'(7 * frame + 29 * lane), 8'(13 * frame + 8'h5A + lane)};
  endfunction

  // ---------------------------------------------------------------- BIP-8
  function automatic logic [7:0] bip_word(word_t word, int index);
    logic [7:0] parity;
    parity = 8'h00;
    for (int position = 0; position < WORD_BYTES; position++) begin
      if (!is_row_start(index) || position >= OTU_OH_BYTES) begin
        parity = parity ^ get_byte(word, position);
      end
    end
    return parity;
  endfunction

  // ---------------------------------------------------------------- receive line words
  function automatic word_t rx_clean_word(int lane, int frame, int index);
    word_t word;
    word = payload_word(RECEIVE, lane, frame, index);
    if (index == 0) begin
      word[15:0] = 16'(frame);
    end
    return word;
  endfunction

  function automatic logic [7:0] rx_frame_bip(int lane, int frame);
    logic [7:0] parity;
    parity = 8'h00;
    for (int index = 0; index < FRAME_WORDS; index++) begin
      parity = parity ^ bip_word(rx_clean_word(lane, frame, index), index);
    end
    return parity;
  endfunction

  function automatic word_t rx_overhead_word(int lane, int frame, logic [7:0] mfas, logic [7:0] tti,
                                             logic [7:0] bip, logic [7:0] status);
    word_t       word;
    logic [15:0] gcc0;
    word = rx_clean_word(lane, frame, 0);
    gcc0 = rx_gcc0(lane, frame);
    word[127:80] = FAS_PATTERN;
    word = set_byte(word, BYTE_MFAS, mfas);
    word = set_byte(word, BYTE_SM_TTI, tti);
    word = set_byte(word, BYTE_SM_BIP, bip);
    word = set_byte(word, BYTE_SM_STATUS, status);
    word = set_byte(word, BYTE_GCC0_HI, gcc0[15:8]);
    word = set_byte(word, BYTE_GCC0_LO, gcc0[7:0]);
    word = set_byte(word, 12, 8'h00);
    word = set_byte(word, 13, 8'h00);
    return word;
  endfunction

  // ---------------------------------------------------------------- framer words
  function automatic word_t framer_word(int lane, int frame, int index, logic [7:0] mfas_base);
    word_t word;
    word = payload_word(TRANSMIT, lane, frame, index);
    if (index == 0) begin
      word = set_byte(word, BYTE_MFAS, 8'(mfas_base + frame));
      word[15:0] = 16'(frame);
    end
    return word;
  endfunction

  function automatic word_t substitute(word_t word, bit head, int mode);
    logic [7:0] fill;
    word_t      result;
    fill = (mode == SUBST_AIS) ? 8'hFF : LCK_BYTE;
    result = word;
    for (int position = 0; position < WORD_BYTES; position++) begin
      if (!head || position >= OTU_OH_BYTES) begin
        result = set_byte(result, position, fill);
      end
    end
    return result;
  endfunction

endpackage
