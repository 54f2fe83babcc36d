// ============================================================================
// oh_engine.sv : per-frame trace and GCC0 exchange with the lanes
// ============================================================================

module oh_engine
  import ohp_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_srst_n,
  input  logic                 scan_en,

  // lane requests and settings
  input  logic [LANES-1:0]     oh_request,
  input  logic [2*LANES-1:0]   gcc0_control,
  input  logic [LANES*7-1:0]   extract_write_count,
  input  logic [LANES*7-1:0]   extract_read_count,
  input  logic [LANES*7-1:0]   insert_write_count,
  input  logic [LANES*7-1:0]   insert_read_count,
  input  logic [LANES-1:0]     expected_written,

  // accesses through reg_master
  output logic                 engine_request,
  output logic [1:0]           engine_kind,
  output logic [2:0]           engine_lane,
  output logic [9:0]           engine_index,
  output logic                 engine_write,
  output logic [255:0]         engine_wdata,
  output logic [31:0]          engine_mask,
  input  logic                 engine_done,
  input  logic [255:0]         access_result,

  // events and status
  output logic [LANES-1:0]     trace_changed,
  output logic [LANES-1:0]     trace_mismatch,
  output logic                 extract_overrun,
  output logic                 insert_underrun,
  output logic [LANES-1:0]     extract_advance,
  output logic [LANES-1:0]     insert_advance
);

  localparam logic [1:0] KIND_LANE   = 2'd0;
  localparam logic [1:0] KIND_TRACE  = 2'd1;
  localparam logic [1:0] KIND_GCC_RX = 2'd2;
  localparam logic [1:0] KIND_GCC_TX = 2'd3;

  // Lane overhead exchange registers
  localparam logic [9:0] OH_STATUS  = 10'h100;
  localparam logic [9:0] OH_RX_TTI  = 10'h104;
  localparam logic [9:0] OH_RX_GCC0 = 10'h108;
  localparam logic [9:0] OH_TX_MFAS = 10'h10C;
  localparam logic [9:0] OH_TX_TTI  = 10'h110;
  localparam logic [9:0] OH_TX_GCC0 = 10'h114;
  localparam logic [9:0] OH_ACK     = 10'h118;

  // Trace row types within a lane's eight rows
  localparam logic [1:0] ROW_TRANSMIT  = 2'd0;
  localparam logic [1:0] ROW_EXPECTED  = 2'd1;
  localparam logic [1:0] ROW_ACCEPTED  = 2'd2;
  localparam logic [1:0] ROW_CANDIDATE = 2'd3;

  typedef enum logic [4:0] {
    STEP_IDLE,
    STEP_STATUS,
    STEP_RX_TTI,
    STEP_RX_GCC0,
    STEP_RX_CANDIDATE,
    STEP_RX_EXTRACT,
    STEP_TX_MFAS,
    STEP_TX_TRACE,
    STEP_TX_INSERT,
    STEP_TX_TTI,
    STEP_TX_GCC0,
    STEP_ACK,
    STEP_COPY_CANDIDATE,
    STEP_COPY_OLD,
    STEP_COPY_WRITE,
    STEP_CHECK_ACCEPTED,
    STEP_CHECK_EXPECTED
  } step_t;

  // ==========================================================================
  // Sequencer state
  // ==========================================================================

  step_t        step;
  logic [2:0]   lane;
  logic         rx_served;
  logic         tx_served;
  logic [5:0]   rx_position;
  logic [7:0]   rx_tti;
  logic [15:0]  rx_gcc0;
  logic [5:0]   tx_position;
  logic [7:0]   tx_tti;
  logic [15:0]  tx_gcc0;
  logic         half;
  logic         accepting;
  logic         changed;
  logic         mismatch;

  // Trace acceptance per lane
  logic [5:0]       next_position [LANES];
  logic [LANES-1:0] complete;
  logic [LANES-1:0] differs;
  logic [1:0]       match_count [LANES];
  logic [LANES-1:0] accept_pending;
  logic [LANES-1:0] accepted_valid;
  logic [LANES-1:0] mismatch_flag;
  logic [LANES-1:0] check_pending;

  assign trace_mismatch = accepted_valid & mismatch_flag;

  // ==========================================================================
  // Ring state of the lane being served
  // ==========================================================================

  logic [6:0] extract_write;
  logic [6:0] extract_read;
  logic [6:0] insert_write;
  logic [6:0] insert_read;
  logic       extract_full;
  logic       insert_empty;
  logic       extract_on;
  logic       insert_on;

  assign extract_write = extract_write_count[lane*7 +: 7];
  assign extract_read  = extract_read_count[lane*7 +: 7];
  assign insert_write  = insert_write_count[lane*7 +: 7];
  assign insert_read   = insert_read_count[lane*7 +: 7];
  assign extract_full  = (7'(extract_write - extract_read) == 7'd64);
  assign insert_empty  = (insert_write == insert_read);
  assign extract_on    = gcc0_control[{1'b0, lane}];
  assign insert_on     = gcc0_control[{1'b1, lane}];

  // ==========================================================================
  // Result fields
  // ==========================================================================

  logic [5:0]  position;
  logic [7:0]  old_byte;
  logic [7:0]  transmit_byte;
  logic [15:0] insert_entry;
  logic        row_differs;

  assign position      = rx_position;
  assign old_byte      = access_result[8*position[4:0] +: 8];
  assign transmit_byte = access_result[8*tx_position[4:0] +: 8];
  assign insert_entry  = insert_read[0] ? access_result[31:16] : access_result[15:0];
  assign row_differs   = (access_result != engine_wdata);

  // ==========================================================================
  // Access requests
  // ==========================================================================

  logic         issue;
  logic         buffer_enable;
  logic         buffer_clk;
  logic [255:0] buffer_next;

  assign issue = (step != STEP_IDLE) && !engine_request;

  function automatic logic [9:0] trace_row(input logic [2:0] lane_index, input logic [1:0] row_type,
                                           input logic row_half);
    return {4'd0, lane_index, row_type, row_half};
  endfunction

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      engine_request <= 1'b0;
      engine_kind    <= KIND_LANE;
      engine_lane    <= '0;
      engine_index   <= '0;
      engine_write   <= 1'b0;
      engine_mask    <= '0;
    end else if (engine_done) begin
      engine_request <= 1'b0;
    end else if (issue) begin
      engine_request <= 1'b1;
      engine_lane    <= lane;
      engine_write   <= 1'b0;
      engine_mask    <= '0;
      engine_kind    <= KIND_TRACE;
      case (step)
        STEP_STATUS: begin
          engine_kind  <= KIND_LANE;
          engine_index <= OH_STATUS;
        end
        STEP_RX_TTI: begin
          engine_kind  <= KIND_LANE;
          engine_index <= OH_RX_TTI;
        end
        STEP_RX_GCC0: begin
          engine_kind  <= KIND_LANE;
          engine_index <= OH_RX_GCC0;
        end
        STEP_RX_CANDIDATE: begin
          engine_index <= trace_row(lane, ROW_CANDIDATE, position[5]);
          engine_write <= 1'b1;
          engine_mask  <= 32'd1 << position[4:0];
        end
        STEP_RX_EXTRACT: begin
          engine_kind  <= KIND_GCC_RX;
          engine_index <= {2'd0, lane, extract_write[5:1]};
          engine_write <= 1'b1;
          engine_mask  <= extract_write[0] ? 32'hC : 32'h3;
        end
        STEP_TX_MFAS: begin
          engine_kind  <= KIND_LANE;
          engine_index <= OH_TX_MFAS;
        end
        STEP_TX_TRACE: begin
          engine_index <= trace_row(lane, ROW_TRANSMIT, tx_position[5]);
        end
        STEP_TX_INSERT: begin
          engine_kind  <= KIND_GCC_TX;
          engine_index <= {2'd0, lane, insert_read[5:1]};
        end
        STEP_TX_TTI: begin
          engine_kind  <= KIND_LANE;
          engine_index <= OH_TX_TTI;
          engine_write <= 1'b1;
        end
        STEP_TX_GCC0: begin
          engine_kind  <= KIND_LANE;
          engine_index <= OH_TX_GCC0;
          engine_write <= 1'b1;
        end
        STEP_ACK: begin
          engine_kind  <= KIND_LANE;
          engine_index <= OH_ACK;
          engine_write <= 1'b1;
        end
        STEP_COPY_CANDIDATE: begin
          engine_index <= trace_row(lane, ROW_CANDIDATE, half);
        end
        STEP_COPY_OLD: begin
          engine_index <= trace_row(lane, ROW_ACCEPTED, half);
        end
        STEP_COPY_WRITE: begin
          engine_index <= trace_row(lane, ROW_ACCEPTED, half);
          engine_write <= 1'b1;
          engine_mask  <= '1;
        end
        STEP_CHECK_ACCEPTED: begin
          engine_index <= trace_row(lane, ROW_ACCEPTED, half);
        end
        default: begin
          engine_index <= trace_row(lane, ROW_EXPECTED, half);
        end
      endcase
    end
  end

  // ==========================================================================
  // Write data buffer
  // ==========================================================================

  // The buffer is the write data of every access and holds a trace row while
  // a row is copied or compared
  always_comb begin
    buffer_enable = 1'b0;
    buffer_next   = access_result;
    if (issue) begin
      case (step)
        STEP_RX_CANDIDATE: begin
          buffer_enable = 1'b1;
          buffer_next   = {32{rx_tti}};
        end
        STEP_RX_EXTRACT: begin
          buffer_enable = 1'b1;
          buffer_next   = {224'd0, rx_gcc0, rx_gcc0};
        end
        STEP_TX_TTI: begin
          buffer_enable = 1'b1;
          buffer_next   = {248'd0, tx_tti};
        end
        STEP_TX_GCC0: begin
          buffer_enable = 1'b1;
          buffer_next   = {240'd0, tx_gcc0};
        end
        STEP_ACK: begin
          buffer_enable = 1'b1;
          buffer_next   = {254'd0, tx_served, rx_served};
        end
        default: begin
          buffer_enable = 1'b0;
        end
      endcase
    end else if (engine_done && (step == STEP_COPY_CANDIDATE || step == STEP_CHECK_ACCEPTED)) begin
      buffer_enable = 1'b1;
      buffer_next   = access_result;
    end
  end

  ohp_clock_gate u_buffer_gate (
    .clk         (core_clk),
    .enable      (buffer_enable),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    engine_wdata <= buffer_next;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [5:0] position_next;
  logic       complete_next;
  logic       differs_next;
  logic       byte_differs;

  assign position_next = position + 6'd1;
  assign byte_differs  = (old_byte != rx_tti);

  always_comb begin
    complete_next = 1'b0;
    differs_next  = differs[lane];
    if (position == 6'd0) begin
      complete_next = 1'b1;
      differs_next  = byte_differs;
    end else if (complete[lane] && position == next_position[lane]) begin
      complete_next = 1'b1;
      differs_next  = differs[lane] || byte_differs;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      step            <= STEP_IDLE;
      lane            <= '0;
      rx_served       <= 1'b0;
      tx_served       <= 1'b0;
      rx_position     <= '0;
      rx_tti          <= '0;
      rx_gcc0         <= '0;
      tx_position     <= '0;
      tx_tti          <= '0;
      tx_gcc0         <= '0;
      half            <= 1'b0;
      accepting       <= 1'b0;
      changed         <= 1'b0;
      mismatch        <= 1'b0;
      next_position   <= '{default: '0};
      complete        <= '0;
      differs         <= '0;
      match_count     <= '{default: '0};
      accept_pending  <= '0;
      accepted_valid  <= '0;
      mismatch_flag   <= '0;
      check_pending   <= '0;
      trace_changed   <= '0;
      extract_overrun <= 1'b0;
      insert_underrun <= 1'b0;
      extract_advance <= '0;
      insert_advance  <= '0;
    end else begin
      trace_changed   <= '0;
      extract_overrun <= 1'b0;
      insert_underrun <= 1'b0;
      extract_advance <= '0;
      insert_advance  <= '0;
      check_pending   <= check_pending | expected_written;

      case (step)

        // ---------------------------------------------------------------- lane choice
        STEP_IDLE: begin
          rx_served <= 1'b0;
          tx_served <= 1'b0;
          half      <= 1'b0;
          changed   <= 1'b0;
          mismatch  <= 1'b0;
          if (oh_request[lane]) begin
            step <= STEP_STATUS;
          end else if (accept_pending[lane]) begin
            accepting <= 1'b1;
            step      <= STEP_COPY_CANDIDATE;
          end else if (check_pending[lane]) begin
            accepting            <= 1'b0;
            check_pending[lane]  <= expected_written[lane];
            step                 <= STEP_CHECK_ACCEPTED;
          end else begin
            lane <= lane + 3'd1;
          end
        end

        // ---------------------------------------------------------------- receive side
        STEP_STATUS: begin
          if (engine_done) begin
            if (access_result[0]) begin
              step <= STEP_RX_TTI;
            end else if (access_result[1]) begin
              step <= STEP_TX_MFAS;
            end else begin
              step <= STEP_IDLE;
              lane <= lane + 3'd1;
            end
            tx_served <= access_result[1];
          end
        end

        STEP_RX_TTI: begin
          if (engine_done) begin
            rx_position <= access_result[13:8];
            rx_tti  <= access_result[7:0];
            step    <= STEP_RX_GCC0;
          end
        end

        STEP_RX_GCC0: begin
          if (engine_done) begin
            rx_gcc0   <= access_result[15:0];
            rx_served <= 1'b1;
            step      <= STEP_RX_CANDIDATE;
          end
        end

        // The read-modify-write returns the byte the previous multiframe left at
        // this position, so each multiframe is compared with the last in passing
        STEP_RX_CANDIDATE: begin
          if (engine_done) begin
            complete[lane]      <= complete_next;
            differs[lane]       <= differs_next;
            next_position[lane] <= position_next;
            if (position == 6'd63) begin
              if (!complete_next) begin
                match_count[lane] <= 2'd0;
              end else if (match_count[lane] == 2'd0 || differs_next) begin
                match_count[lane] <= 2'd1;
              end else if (match_count[lane] == 2'd2) begin
                match_count[lane]    <= 2'd3;
                accept_pending[lane] <= 1'b1;
              end else if (match_count[lane] == 2'd1) begin
                match_count[lane] <= 2'd2;
              end
            end
            if (!extract_on) begin
              step <= tx_served ? STEP_TX_MFAS : STEP_ACK;
            end else if (extract_full) begin
              extract_overrun <= 1'b1;
              step            <= tx_served ? STEP_TX_MFAS : STEP_ACK;
            end else begin
              step <= STEP_RX_EXTRACT;
            end
          end
        end

        STEP_RX_EXTRACT: begin
          if (engine_done) begin
            extract_advance[lane] <= 1'b1;
            step                  <= tx_served ? STEP_TX_MFAS : STEP_ACK;
          end
        end

        // ---------------------------------------------------------------- transmit side
        STEP_TX_MFAS: begin
          if (engine_done) begin
            tx_position <= access_result[5:0];
            step    <= STEP_TX_TRACE;
          end
        end

        STEP_TX_TRACE: begin
          if (engine_done) begin
            tx_tti <= transmit_byte;
            if (!insert_on) begin
              tx_gcc0 <= '0;
              step    <= STEP_TX_TTI;
            end else if (insert_empty) begin
              tx_gcc0         <= '0;
              insert_underrun <= 1'b1;
              step            <= STEP_TX_TTI;
            end else begin
              step <= STEP_TX_INSERT;
            end
          end
        end

        STEP_TX_INSERT: begin
          if (engine_done) begin
            tx_gcc0              <= insert_entry;
            insert_advance[lane] <= 1'b1;
            step                 <= STEP_TX_TTI;
          end
        end

        STEP_TX_TTI: begin
          if (engine_done) begin
            step <= STEP_TX_GCC0;
          end
        end

        STEP_TX_GCC0: begin
          if (engine_done) begin
            step <= STEP_ACK;
          end
        end

        STEP_ACK: begin
          if (engine_done) begin
            step <= STEP_IDLE;
            lane <= lane + 3'd1;
          end
        end

        // ---------------------------------------------------------------- trace acceptance
        STEP_COPY_CANDIDATE: begin
          if (engine_done) begin
            step <= STEP_COPY_OLD;
          end
        end

        STEP_COPY_OLD: begin
          if (engine_done) begin
            changed <= changed || row_differs;
            step    <= STEP_COPY_WRITE;
          end
        end

        STEP_COPY_WRITE: begin
          if (engine_done) begin
            step <= STEP_CHECK_EXPECTED;
          end
        end

        STEP_CHECK_ACCEPTED: begin
          if (engine_done) begin
            step <= STEP_CHECK_EXPECTED;
          end
        end

        default: begin
          if (engine_done) begin
            mismatch <= mismatch || row_differs;
            if (!half) begin
              half <= 1'b1;
              step <= accepting ? STEP_COPY_CANDIDATE : STEP_CHECK_ACCEPTED;
            end else begin
              mismatch_flag[lane] <= mismatch || row_differs;
              if (accepting) begin
                accept_pending[lane] <= 1'b0;
                accepted_valid[lane] <= 1'b1;
                trace_changed[lane]  <= changed || !accepted_valid[lane];
              end
              step <= STEP_IDLE;
              lane <= lane + 3'd1;
            end
          end
        end

      endcase
    end
  end

endmodule
