// ============================================================================
// reg_master.sv : top registers, lane register ports and memory access
// ============================================================================

module reg_master
  import ohp_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_srst_n,
  input  logic                   scan_en,

  // APB requests
  input  logic                   apb_request,
  input  logic                   apb_write,
  input  logic [15:0]            apb_address,
  input  logic [31:0]            apb_wdata,
  input  logic [3:0]             apb_strobe,
  output logic                   apb_response,
  output logic [31:0]            apb_rdata,
  output logic                   apb_error,

  // overhead engine requests
  input  logic                   engine_request,
  input  logic [1:0]             engine_kind,
  input  logic [2:0]             engine_lane,
  input  logic [9:0]             engine_index,
  input  logic                   engine_write,
  input  logic [255:0]           engine_wdata,
  input  logic [31:0]            engine_mask,
  output logic                   engine_done,
  output logic [255:0]           access_result,

  // lane register ports
  output logic [LANES-1:0]       lane_reg_req,
  output logic [LANES-1:0]       lane_reg_write,
  output logic [LANES*10-1:0]    lane_reg_addr,
  output logic [LANES*16-1:0]    lane_reg_wdata,
  input  logic [LANES-1:0]       lane_reg_ack,
  input  logic [LANES*16-1:0]    lane_reg_rdata,
  input  logic [LANES-1:0]       lane_reg_irq,
  input  logic [LANES-1:0]       lane_oh_req,
  output logic [LANES-1:0]       oh_request,

  // trace memory
  output logic                   trace_enable,
  output logic                   trace_write_enable,
  output logic [5:0]             trace_address,
  output logic [255:0]           trace_wdata,
  input  logic [255:0]           trace_rdata,

  // GCC0 extract memory
  output logic                   extract_enable,
  output logic                   extract_write_enable,
  output logic [7:0]             extract_address,
  output logic [31:0]            extract_wdata,
  input  logic [31:0]            extract_rdata,

  // GCC0 insert memory
  output logic                   insert_enable,
  output logic                   insert_write_enable,
  output logic [7:0]             insert_address,
  output logic [31:0]            insert_wdata,
  input  logic [31:0]            insert_rdata,

  // deskew and transmit status
  input  logic                   aligned,
  input  logic [LANES-1:0]       lanes_inframe,
  input  logic                   align_taken,
  input  logic                   align_lost,
  input  logic [7:0]             buffer_level,
  input  logic [7:0]             age_spread,
  input  logic                   fill_event,
  output logic                   align_enable,
  output logic                   realign,

  // overhead engine status
  input  logic [LANES-1:0]       trace_changed,
  input  logic [LANES-1:0]       trace_mismatch,
  input  logic                   extract_overrun,
  input  logic                   insert_underrun,
  input  logic [LANES-1:0]       extract_advance,
  input  logic [LANES-1:0]       insert_advance,
  output logic [LANES-1:0]       expected_written,
  output logic [2*LANES-1:0]     gcc0_control,
  output logic [LANES*7-1:0]     extract_write_count,
  output logic [LANES*7-1:0]     extract_read_count,
  output logic [LANES*7-1:0]     insert_write_count,
  output logic [LANES*7-1:0]     insert_read_count,

  output logic                   core_irq
);

  localparam logic [31:0] ID_VALUE   = 32'h4F48_0100;
  localparam logic [31:0] ALARM_BITS = 32'h00FF_FF1F;

  // Access kinds shared with the overhead engine
  localparam logic [2:0] KIND_LANE   = 3'd0;
  localparam logic [2:0] KIND_TRACE  = 3'd1;
  localparam logic [2:0] KIND_GCC_RX = 3'd2;
  localparam logic [2:0] KIND_GCC_TX = 3'd3;
  localparam logic [2:0] KIND_TOP    = 3'd4;
  localparam logic [2:0] KIND_ERROR  = 3'd5;

  // Top register word offsets
  localparam logic [6:0] REG_ID            = 7'h00;
  localparam logic [6:0] REG_CTRL          = 7'h01;
  localparam logic [6:0] REG_STATUS        = 7'h02;
  localparam logic [6:0] REG_ALARM         = 7'h03;
  localparam logic [6:0] REG_IRQ_ENABLE    = 7'h04;
  localparam logic [6:0] REG_LANE_IRQ      = 7'h05;
  localparam logic [6:0] REG_TX_FILL_CNT   = 7'h06;
  localparam logic [6:0] REG_ALIGN_CNT     = 7'h07;
  localparam logic [6:0] REG_DESKEW_STATUS = 7'h08;
  localparam logic [6:0] REG_GCC0_CTRL     = 7'h09;

  // ==========================================================================
  // Lane inputs
  // ==========================================================================

  logic [LANES-1:0] lane_ack_q;
  logic [15:0]      lane_rdata_q [LANES];
  logic [LANES-1:0] lane_irq_q;

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      lane_ack_q <= '0;
      lane_irq_q <= '0;
      oh_request <= '0;
    end else begin
      lane_ack_q <= lane_reg_ack;
      lane_irq_q <= lane_reg_irq;
      oh_request <= lane_oh_req;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_rdata
    always_ff @(posedge core_clk) begin
      lane_rdata_q[lane] <= lane_reg_rdata[lane*16 +: 16];
    end
  end

  // ==========================================================================
  // APB address decode
  // ==========================================================================

  logic [2:0]  apb_kind;
  logic [2:0]  apb_lane;
  logic [9:0]  apb_index;
  logic [31:0] apb_mask;
  logic [2:0]  lane_number;
  logic [5:0]  trace_row;
  logic [2:0]  trace_word;

  assign lane_number = apb_address[14:12] - 3'd1;
  assign trace_row   = apb_address[10:5];
  assign trace_word  = apb_address[4:2];

  always_comb begin
    apb_kind  = KIND_ERROR;
    apb_lane  = lane_number;
    apb_index = apb_address[9:0];
    apb_mask  = {28'd0, apb_strobe};

    if (apb_address[15:9] == 7'd0) begin
      apb_index = {3'd0, apb_address[8:2]};
      if ((!apb_address[8] && apb_address[7:2] <= 6'h09) || apb_address[8:7] == 2'b10) begin
        apb_kind = KIND_TOP;
      end
    end else if (apb_address[15:12] >= 4'd1 && apb_address[15:12] <= 4'd8) begin
      if (apb_address[11:10] == 2'b00 && !(apb_write && apb_strobe[1:0] != 2'b11)) begin
        apb_kind = KIND_LANE;
      end
    end else if (apb_address[15:11] == 5'b10010) begin
      apb_index = {4'd0, trace_row};
      apb_mask  = {28'd0, apb_strobe} << (4 * trace_word);
      if (!(apb_write && trace_row[2])) begin
        apb_kind = KIND_TRACE;
      end
    end else if (apb_address[15:10] == 6'b101000) begin
      apb_index = {2'd0, apb_address[9:2]};
      if (!apb_write) begin
        apb_kind = KIND_GCC_RX;
      end
    end else if (apb_address[15:10] == 6'b101100) begin
      apb_index = {2'd0, apb_address[9:2]};
      apb_kind  = KIND_GCC_TX;
    end
  end

  // ==========================================================================
  // Access sequencer
  // ==========================================================================

  typedef enum logic [3:0] {
    ACCESS_IDLE,
    ACCESS_TOP,
    ACCESS_LANE_ISSUE,
    ACCESS_LANE_WAIT,
    ACCESS_RAM_READ,
    ACCESS_RAM_WAIT,
    ACCESS_RAM_DATA,
    ACCESS_RAM_WRITE,
    ACCESS_RESPOND
  } access_state_t;

  access_state_t state;
  logic          apb_pending;
  logic          apb_turn;
  logic          grant_apb;
  logic          grant_engine;

  logic          op_apb;
  logic [2:0]    op_kind;
  logic [2:0]    op_lane;
  logic [9:0]    op_index;
  logic          op_write;
  logic [31:0]   op_mask;
  logic [2:0]    op_word;

  // APB and engine take turns when both wait. Each access runs to the end
  // before the next starts, which keeps read-modify-write atomic
  assign grant_apb    = (state == ACCESS_IDLE) && apb_pending && (apb_turn || !engine_request || engine_done);
  assign grant_engine = (state == ACCESS_IDLE) && !grant_apb && engine_request && !engine_done;

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      apb_pending <= 1'b0;
      apb_turn    <= 1'b0;
    end else begin
      if (apb_request) begin
        apb_pending <= 1'b1;
      end else if (grant_apb) begin
        apb_pending <= 1'b0;
      end
      if (grant_apb) begin
        apb_turn <= 1'b0;
      end else if (grant_engine) begin
        apb_turn <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      op_apb   <= 1'b0;
      op_kind  <= KIND_ERROR;
      op_lane  <= '0;
      op_index <= '0;
      op_write <= 1'b0;
      op_mask  <= '0;
      op_word  <= '0;
    end else if (grant_apb) begin
      op_apb   <= 1'b1;
      op_kind  <= apb_kind;
      op_lane  <= apb_lane;
      op_index <= apb_index;
      op_write <= apb_write;
      op_mask  <= apb_mask;
      op_word  <= trace_word;
    end else if (grant_engine) begin
      op_apb   <= 1'b0;
      op_kind  <= {1'b0, engine_kind};
      op_lane  <= engine_lane;
      op_index <= engine_index;
      op_write <= engine_write;
      op_mask  <= engine_mask;
      op_word  <= '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      state <= ACCESS_IDLE;
    end else begin
      case (state)
        ACCESS_IDLE: begin
          if (grant_apb || grant_engine) begin
            case (grant_apb ? apb_kind : {1'b0, engine_kind})
              KIND_TOP:   state <= ACCESS_TOP;
              KIND_LANE:  state <= ACCESS_LANE_ISSUE;
              KIND_ERROR: state <= ACCESS_RESPOND;
              default:    state <= ACCESS_RAM_READ;
            endcase
          end
        end
        ACCESS_TOP:        state <= ACCESS_RESPOND;
        ACCESS_LANE_ISSUE: state <= ACCESS_LANE_WAIT;
        ACCESS_LANE_WAIT: begin
          if (lane_ack_q[op_lane]) begin
            state <= ACCESS_RESPOND;
          end
        end
        ACCESS_RAM_READ:  state <= ACCESS_RAM_WAIT;
        ACCESS_RAM_WAIT:  state <= ACCESS_RAM_DATA;
        ACCESS_RAM_DATA:  state <= op_write ? ACCESS_RAM_WRITE : ACCESS_RESPOND;
        ACCESS_RAM_WRITE: state <= ACCESS_RESPOND;
        default:          state <= ACCESS_IDLE;
      endcase
    end
  end

  // ==========================================================================
  // Lane register ports
  // ==========================================================================

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_port
    logic issue_here;

    assign issue_here = (state == ACCESS_LANE_ISSUE) && (op_lane == 3'(lane));

    always_ff @(posedge core_clk) begin
      if (!core_srst_n) begin
        lane_reg_req[lane]   <= 1'b0;
        lane_reg_write[lane] <= 1'b0;
      end else begin
        lane_reg_req[lane] <= issue_here;
        if (issue_here) begin
          lane_reg_write[lane] <= op_write;
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (issue_here) begin
        lane_reg_addr[lane*10 +: 10]  <= op_index;
        lane_reg_wdata[lane*16 +: 16] <= op_apb ? apb_wdata[15:0] : engine_wdata[15:0];
      end
    end
  end

  // ==========================================================================
  // Memory ports
  // ==========================================================================

  logic [255:0] write_source;
  logic [255:0] old_data;
  logic [255:0] merged;

  assign write_source = op_apb ? {8{apb_wdata}} : engine_wdata;

  always_comb begin
    case (op_kind)
      KIND_TRACE:  old_data = trace_rdata;
      KIND_GCC_RX: old_data = {224'd0, extract_rdata};
      default:     old_data = {224'd0, insert_rdata};
    endcase
  end

  // The write cycle merges into the row held from the read cycle
  for (genvar byte_index = 0; byte_index < 32; byte_index++) begin : g_merge
    assign merged[8*byte_index +: 8] = op_mask[byte_index] ? write_source[8*byte_index +: 8]
                                                            : access_result[8*byte_index +: 8];
  end

  logic ram_read_now;
  logic ram_write_now;

  assign ram_read_now  = (state == ACCESS_RAM_READ);
  assign ram_write_now = (state == ACCESS_RAM_DATA) && op_write;

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      trace_enable         <= 1'b0;
      trace_write_enable   <= 1'b0;
      extract_enable       <= 1'b0;
      extract_write_enable <= 1'b0;
      insert_enable        <= 1'b0;
      insert_write_enable  <= 1'b0;
    end else begin
      trace_enable         <= (ram_read_now || ram_write_now) && (op_kind == KIND_TRACE);
      trace_write_enable   <= ram_write_now && (op_kind == KIND_TRACE);
      extract_enable       <= (ram_read_now || ram_write_now) && (op_kind == KIND_GCC_RX);
      extract_write_enable <= ram_write_now && (op_kind == KIND_GCC_RX);
      insert_enable        <= (ram_read_now || ram_write_now) && (op_kind == KIND_GCC_TX);
      insert_write_enable  <= ram_write_now && (op_kind == KIND_GCC_TX);
    end
  end

  always_ff @(posedge core_clk) begin
    if (ram_read_now) begin
      trace_address   <= op_index[5:0];
      extract_address <= op_index[7:0];
      insert_address  <= op_index[7:0];
    end
  end

  assign trace_wdata   = merged;
  assign extract_wdata = merged[31:0];
  assign insert_wdata  = merged[31:0];

  // ==========================================================================
  // Top registers
  // ==========================================================================

  logic [31:0] byte_mask;
  logic        top_write;
  logic        top_read;
  logic [6:0]  top_index;

  assign byte_mask = {{8{op_mask[3]}}, {8{op_mask[2]}}, {8{op_mask[1]}}, {8{op_mask[0]}}};
  assign top_index = op_index[6:0];
  assign top_write = (state == ACCESS_TOP) && op_write;
  assign top_read  = (state == ACCESS_TOP) && !op_write;

  // Control and alarms
  logic             tim_enable;
  logic [31:0]      alarm;
  logic [31:0]      irq_enable;
  logic [31:0]      alarm_set;
  logic [LANES-1:0] tim;
  logic [LANES-1:0] tim_previous;
  logic             apb_error_event;

  assign tim = {LANES{tim_enable}} & trace_mismatch;

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      align_enable <= 1'b1;
      tim_enable   <= 1'b0;
      realign      <= 1'b0;
      irq_enable   <= '0;
      gcc0_control <= '0;
    end else begin
      realign <= top_write && top_index == REG_CTRL && op_mask[1] && apb_wdata[8];
      if (top_write && top_index == REG_CTRL && op_mask[0]) begin
        align_enable <= apb_wdata[0];
        tim_enable   <= apb_wdata[1];
      end
      if (top_write && top_index == REG_IRQ_ENABLE) begin
        irq_enable <= ((irq_enable & ~byte_mask) | (apb_wdata & byte_mask)) & ALARM_BITS;
      end
      if (top_write && top_index == REG_GCC0_CTRL) begin
        gcc0_control <= (gcc0_control & ~byte_mask[15:0]) | (apb_wdata[15:0] & byte_mask[15:0]);
      end
    end
  end

  // An event wins over a clear of its alarm in the same cycle
  assign alarm_set = {8'd0, tim & ~tim_previous, trace_changed, 3'd0,
                      apb_error_event, insert_underrun, extract_overrun, fill_event, align_lost};

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      alarm        <= '0;
      tim_previous <= '0;
    end else begin
      tim_previous <= tim;
      if (top_write && top_index == REG_ALARM) begin
        alarm <= (alarm & ~(apb_wdata & byte_mask)) | alarm_set;
      end else begin
        alarm <= alarm | alarm_set;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      core_irq <= 1'b0;
    end else begin
      core_irq <= (|(alarm & irq_enable)) || (|lane_irq_q);
    end
  end

  // ==========================================================================
  // Read-clear counters
  // ==========================================================================

  logic [31:0] fill_count;
  logic [31:0] align_count;
  logic        fill_read;
  logic        align_read;
  logic        counter_enable;
  logic        counter_clk;

  assign fill_read      = top_read && top_index == REG_TX_FILL_CNT;
  assign align_read     = top_read && top_index == REG_ALIGN_CNT;
  assign counter_enable = !core_srst_n || fill_event || align_taken || fill_read || align_read;

  ohp_clock_gate u_counter_gate (
    .clk         (core_clk),
    .enable      (counter_enable),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  // An event in the cycle of a read-clear is kept as a count of 1
  always_ff @(posedge counter_clk) begin
    if (!core_srst_n) begin
      fill_count  <= '0;
      align_count <= '0;
    end else begin
      if (fill_read) begin
        fill_count <= 32'(fill_event);
      end else if (fill_event && fill_count != '1) begin
        fill_count <= fill_count + 1'b1;
      end
      if (align_read) begin
        align_count <= 32'(align_taken);
      end else if (align_taken && align_count != '1) begin
        align_count <= align_count + 1'b1;
      end
    end
  end

  // ==========================================================================
  // GCC0 ring counts
  // ==========================================================================

  logic [6:0] ring_count [LANES][4];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_ring
    logic ring_write;

    assign ring_write = top_write && top_index[6] && top_index[4:2] == 3'(lane) && op_mask[0];

    always_ff @(posedge core_clk) begin
      if (!core_srst_n) begin
        ring_count[lane] <= '{default: '0};
      end else begin
        if (extract_advance[lane]) begin
          ring_count[lane][0] <= ring_count[lane][0] + 1'b1;
        end
        if (ring_write && top_index[1:0] == 2'd1) begin
          ring_count[lane][1] <= apb_wdata[6:0];
        end
        if (ring_write && top_index[1:0] == 2'd2) begin
          ring_count[lane][2] <= apb_wdata[6:0];
        end
        if (insert_advance[lane]) begin
          ring_count[lane][3] <= ring_count[lane][3] + 1'b1;
        end
      end
    end

    assign extract_write_count[lane*7 +: 7] = ring_count[lane][0];
    assign extract_read_count[lane*7 +: 7]  = ring_count[lane][1];
    assign insert_write_count[lane*7 +: 7]  = ring_count[lane][2];
    assign insert_read_count[lane*7 +: 7]   = ring_count[lane][3];
  end

  // ==========================================================================
  // Read data and responses
  // ==========================================================================

  logic [31:0] top_rdata;

  always_comb begin
    top_rdata = '0;
    if (top_index[6]) begin
      top_rdata = {25'd0, ring_count[top_index[4:2]][top_index[1:0]]};
    end else begin
      case (top_index)
        REG_ID:            top_rdata = ID_VALUE;
        REG_CTRL:          top_rdata = {30'd0, tim_enable, align_enable};
        REG_STATUS:        top_rdata = {8'd0, tim, lanes_inframe, 7'd0, aligned};
        REG_ALARM:         top_rdata = alarm;
        REG_IRQ_ENABLE:    top_rdata = irq_enable;
        REG_LANE_IRQ:      top_rdata = {24'd0, lane_irq_q};
        REG_TX_FILL_CNT:   top_rdata = fill_count;
        REG_ALIGN_CNT:     top_rdata = align_count;
        REG_DESKEW_STATUS: top_rdata = {16'd0, age_spread, buffer_level};
        REG_GCC0_CTRL:     top_rdata = {16'd0, gcc0_control};
        default:           top_rdata = '0;
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    case (state)
      ACCESS_TOP:       access_result <= {224'd0, top_rdata};
      ACCESS_LANE_WAIT: access_result <= {240'd0, lane_rdata_q[op_lane]};
      ACCESS_RAM_DATA:  access_result <= old_data;
      default:          access_result <= access_result;
    endcase
  end

  assign apb_error_event = (state == ACCESS_RESPOND) && op_apb && (op_kind == KIND_ERROR);

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      apb_response     <= 1'b0;
      apb_error        <= 1'b0;
      apb_rdata        <= '0;
      engine_done      <= 1'b0;
      expected_written <= '0;
    end else begin
      apb_response     <= (state == ACCESS_RESPOND) && op_apb;
      engine_done      <= (state == ACCESS_RESPOND) && !op_apb;
      expected_written <= '0;
      if (state == ACCESS_RESPOND && op_apb) begin
        apb_error <= (op_kind == KIND_ERROR);
        if (op_kind == KIND_ERROR) begin
          apb_rdata <= '0;
        end else if (op_kind == KIND_TRACE) begin
          apb_rdata <= access_result[32*op_word +: 32];
        end else begin
          apb_rdata <= access_result[31:0];
        end
        if (op_kind == KIND_TRACE && op_write && op_index[2:1] == 2'd1) begin
          expected_written[op_index[5:3]] <= 1'b1;
        end
      end
    end
  end

endmodule
