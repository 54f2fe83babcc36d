// ============================================================================
// ohp_rx_framer.sv : line input, FAS search and byte alignment
// ============================================================================

module ohp_rx_framer
  import ohp_pkg::*;
(
  input  logic                 rx_clk,
  input  logic                 rx_srst_n,
  input  logic                 scan_en,

  input  logic [WORD_BITS-1:0] line_rx_data,
  input  logic                 line_rx_valid,

  output logic [WORD_BITS+1:0] frame_word,       // {frame start, row start, word}
  output logic                 frame_word_valid,
  output logic                 in_frame
);

  // ==========================================================================
  // Line input register
  // ==========================================================================

  logic [WORD_BITS-1:0] line_data;
  logic                 line_valid;

  always_ff @(posedge rx_clk) begin
    line_data <= line_rx_data;
  end

  always_ff @(posedge rx_clk) begin
    if (!rx_srst_n) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= line_rx_valid;
    end
  end

  // ==========================================================================
  // Two-word window and FAS byte flags
  // ==========================================================================

  logic                  window_clk;
  logic [WORD_BITS-1:0]  current_word;
  logic [WORD_BITS-1:0]  previous_word;
  logic [WORD_BYTES-1:0] current_f6;
  logic [WORD_BYTES-1:0] current_28;
  logic [WORD_BYTES-1:0] previous_f6;
  logic [WORD_BYTES-1:3] previous_28;
  logic [WORD_BYTES-1:0] line_f6;
  logic [WORD_BYTES-1:0] line_28;
  logic                  window_valid;

  for (genvar byte_index = 0; byte_index < WORD_BYTES; byte_index++) begin : g_flag
    assign line_f6[byte_index] = (word_byte(line_data, byte_index) == FAS_PATTERN[47:40]);
    assign line_28[byte_index] = (word_byte(line_data, byte_index) == FAS_PATTERN[7:0]);
  end

  ohp_clock_gate u_window_gate (
    .clk         (rx_clk),
    .enable      (line_valid),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    current_word  <= line_data;
    previous_word <= current_word;
    current_f6    <= line_f6;
    current_28    <= line_28;
    previous_f6   <= current_f6;
    previous_28   <= current_28[WORD_BYTES-1:3];
  end

  always_ff @(posedge rx_clk) begin
    if (!rx_srst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= line_valid;
    end
  end

  // ==========================================================================
  // FAS at all 16 byte offsets
  // ==========================================================================

  // Window byte j is byte j of the previous word for j < 16, else byte j-16
  // of the current word. An offset of k means frame byte 0 is window byte k,
  // so F6 flags are needed up to byte 17 and 28 flags from byte 3 to 20.

  logic [17:0]           window_f6;
  logic [20:3]           window_28;
  logic [WORD_BYTES-1:0] fas_at;
  logic                  fas_found;
  logic [3:0]            fas_first;

  for (genvar byte_index = 0; byte_index < 18; byte_index++) begin : g_window_f6
    if (byte_index < WORD_BYTES) begin : g_previous
      assign window_f6[byte_index] = previous_f6[byte_index];
    end else begin : g_current
      assign window_f6[byte_index] = current_f6[byte_index - WORD_BYTES];
    end
  end

  for (genvar byte_index = 3; byte_index < 21; byte_index++) begin : g_window_28
    if (byte_index < WORD_BYTES) begin : g_previous
      assign window_28[byte_index] = previous_28[byte_index];
    end else begin : g_current
      assign window_28[byte_index] = current_28[byte_index - WORD_BYTES];
    end
  end

  for (genvar offset = 0; offset < WORD_BYTES; offset++) begin : g_offset
    assign fas_at[offset] = window_f6[offset]     & window_f6[offset + 1] & window_f6[offset + 2] &
                            window_28[offset + 3] & window_28[offset + 4] & window_28[offset + 5];
  end

  assign fas_found = |fas_at;

  always_comb begin
    fas_first = '0;
    for (int offset = WORD_BYTES - 1; offset >= 0; offset--) begin
      if (fas_at[offset]) begin
        fas_first = 4'(offset);
      end
    end
  end

  // ==========================================================================
  // Frame state
  // ==========================================================================

  typedef enum logic [1:0] {
    HUNT    = 2'd0,
    PRESYNC = 2'd1,
    SYNC    = 2'd2
  } frame_state_t;

  localparam int MISSED_LIMIT = 5;

  frame_state_t state;
  logic [3:0]   offset;
  logic [7:0]   row_word;
  logic [1:0]   row;
  logic         row_zero;
  logic         frame_zero;
  logic [2:0]   missed;
  logic         fas_hit;
  logic         frame_lost;
  logic         frame_gained;
  logic         emit;

  assign fas_hit      = fas_at[offset];
  assign frame_gained = (state == PRESYNC) & frame_zero & fas_hit;
  assign frame_lost   = (state == SYNC) & frame_zero & !fas_hit & (missed == 3'(MISSED_LIMIT - 1));
  assign emit         = window_valid & (((state == SYNC) & !frame_lost) | frame_gained);

  always_ff @(posedge rx_clk) begin
    if (!rx_srst_n) begin
      state      <= HUNT;
      offset     <= '0;
      row_word   <= '0;
      row        <= '0;
      row_zero   <= 1'b0;
      frame_zero <= 1'b0;
      missed     <= '0;
      in_frame   <= 1'b0;
    end else if (window_valid) begin

      // word position, restarted on the first FAS
      if (state == HUNT) begin
        row_word   <= 8'd1;
        row        <= 2'd0;
        row_zero   <= 1'b0;
        frame_zero <= 1'b0;
      end else if (row_word == 8'(ROW_WORDS - 1)) begin
        row_word   <= '0;
        row        <= row + 1'b1;
        row_zero   <= 1'b1;
        frame_zero <= (row == 2'd3);
      end else begin
        row_word   <= row_word + 1'b1;
        row_zero   <= 1'b0;
        frame_zero <= 1'b0;
      end

      // alignment
      case (state)
        HUNT: begin
          if (fas_found) begin
            state  <= PRESYNC;
            offset <= fas_first;
          end
        end
        PRESYNC: begin
          if (frame_zero) begin
            state  <= fas_hit ? SYNC : HUNT;
            missed <= '0;
          end
        end
        default: begin
          if (frame_zero) begin
            if (fas_hit) begin
              missed <= '0;
            end else if (frame_lost) begin
              state  <= HUNT;
              missed <= '0;
            end else begin
              missed <= missed + 1'b1;
            end
          end
        end
      endcase

      in_frame <= ((state == SYNC) & !frame_lost) | frame_gained;
    end
  end

  // ==========================================================================
  // Byte shifter and buffer word
  // ==========================================================================

  logic [WORD_BITS-1:0] aligned_word;

  ohp_byte_shifter u_shifter (
    .window ({previous_word, current_word}),
    .offset (offset),
    .word   (aligned_word)
  );

  always_ff @(posedge rx_clk) begin
    frame_word <= {frame_zero, row_zero, aligned_word};
  end

  always_ff @(posedge rx_clk) begin
    if (!rx_srst_n) begin
      frame_word_valid <= 1'b0;
    end else begin
      frame_word_valid <= emit;
    end
  end

endmodule
