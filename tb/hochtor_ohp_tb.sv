// ============================================================================
// hochtor_ohp_tb.sv : self-checking testbench of hochtor_ohp
// ============================================================================

`timescale 1ps/1ps

module hochtor_ohp_tb;

  import ohp_pkg::*;
  import ohp_tb_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] TOP_ID            = 16'h0000;
  localparam logic [15:0] TOP_CTRL          = 16'h0004;
  localparam logic [15:0] TOP_STATUS        = 16'h0008;
  localparam logic [15:0] TOP_ALARM         = 16'h000C;
  localparam logic [15:0] TOP_IRQ_ENABLE    = 16'h0010;
  localparam logic [15:0] TOP_LANE_IRQ      = 16'h0014;
  localparam logic [15:0] TOP_TX_FILL_CNT   = 16'h0018;
  localparam logic [15:0] TOP_ALIGN_CNT     = 16'h001C;
  localparam logic [15:0] TOP_DESKEW_STATUS = 16'h0020;
  localparam logic [15:0] TOP_GCC0_CTRL     = 16'h0024;
  localparam logic [15:0] TOP_GCC0_RX_WR    = 16'h0100;
  localparam logic [15:0] TOP_GCC0_RX_RD    = 16'h0104;
  localparam logic [15:0] TOP_GCC0_TX_WR    = 16'h0108;
  localparam logic [15:0] TOP_GCC0_TX_RD    = 16'h010C;
  localparam logic [15:0] LANE_BASE         = 16'h1000;
  localparam logic [15:0] TRACE_BASE        = 16'h9000;
  localparam logic [15:0] EXTRACT_BASE      = 16'hA000;
  localparam logic [15:0] INSERT_BASE       = 16'hB000;

  localparam logic [31:0] ID_VALUE          = 32'h4F48_0100;

  localparam logic [9:0]  LANE_INFO         = 10'h000;
  localparam logic [9:0]  LANE_CTRL         = 10'h004;
  localparam logic [9:0]  RX_STATUS         = 10'h008;
  localparam logic [9:0]  LANE_ALARM        = 10'h00C;
  localparam logic [9:0]  LANE_IRQ_ENABLE   = 10'h010;
  localparam logic [9:0]  RX_MFAS           = 10'h014;
  localparam logic [9:0]  TX_MFAS           = 10'h018;
  localparam logic [9:0]  RX_SM             = 10'h01C;
  localparam logic [9:0]  LOF_FRAMES        = 10'h020;
  localparam logic [9:0]  TX_LEVEL          = 10'h024;
  localparam logic [9:0]  RX_LEVEL          = 10'h028;
  localparam logic [9:0]  BIP_ERR_CNT       = 10'h040;
  localparam logic [9:0]  BEI_CNT           = 10'h048;
  localparam logic [9:0]  BIAE_CNT          = 10'h050;
  localparam logic [9:0]  OOF_CNT           = 10'h058;
  localparam logic [9:0]  RX_FRAME_CNT      = 10'h060;
  localparam logic [9:0]  TX_FRAME_CNT      = 10'h068;
  localparam logic [9:0]  OH_STATUS         = 10'h100;
  localparam logic [9:0]  OH_RX_TTI         = 10'h104;
  localparam logic [9:0]  OH_ACK            = 10'h118;

  localparam int RX_IN_FRAME = 0;
  localparam int RX_OOF      = 1;
  localparam int RX_LOF      = 2;
  localparam int RX_LOS      = 3;
  localparam int RX_DBDI     = 4;
  localparam int RX_DIAE     = 5;

  localparam int ALARM_OOF          = 0;
  localparam int ALARM_LOF          = 1;
  localparam int ALARM_LOS          = 2;
  localparam int ALARM_BDI          = 3;
  localparam int ALARM_IAE          = 4;
  localparam int ALARM_BIP          = 6;
  localparam int ALARM_SOF_MISPLACED = 10;
  localparam int ALARM_MFAS_ERROR   = 11;

  // ==========================================================================
  // Clocks and timing
  // ==========================================================================

  localparam longint RX_PERIOD_FS  = 1_216_000;
  localparam longint TX_PERIOD_FS  = 1_216_100;
  localparam longint APB_PERIOD_FS = 10_000_000;
  localparam longint SKEW_PS       = 120_000;
  localparam int     APB_TIMEOUT   = 400;

  string  test_name;
  real    period_ns;
  int     seed;
  longint rx_ppm;
  longint tx_ppm;
  longint core_period_ps;

  logic core_clk;
  logic core_clk_free;
  logic tx_clk;
  logic tx_clk_free;
  logic apb_clk;
  logic apb_clk_free;
  logic core_clock_enable;
  logic tx_clock_enable;

  ohp_tb_clock u_core_clock (.enable(core_clock_enable), .clk_free(core_clk_free), .clk(core_clk));
  ohp_tb_clock u_tx_clock   (.enable(tx_clock_enable),   .clk_free(tx_clk_free),   .clk(tx_clk));
  ohp_tb_clock u_apb_clock  (.enable(1'b1),              .clk_free(apb_clk_free),  .clk(apb_clk));

  // ==========================================================================
  // Design ports
  // ==========================================================================

  logic                   core_rst_n;
  logic [LANES-1:0]       rx_rst_n;
  logic                   tx_rst_n;
  logic                   apb_rst_n;
  logic [LANES-1:0]       rx_clk;

  word_t                  line_rx_data  [LANES];
  logic  [LANES-1:0]      line_rx_valid;
  word_t                  line_tx_data  [LANES];
  logic  [LANES-1:0]      line_tx_valid;

  logic [1023:0]          oduc_rx_data;
  logic                   oduc_rx_valid;
  logic                   oduc_rx_sof;
  logic                   oduc_rx_ready;
  logic [1023:0]          oduc_tx_data;
  logic                   oduc_tx_valid;
  logic                   oduc_tx_sof;
  logic                   oduc_tx_ready;

  logic                   apb_psel;
  logic                   apb_penable;
  logic                   apb_pwrite;
  logic [15:0]            apb_paddr;
  logic [31:0]            apb_pwdata;
  logic [3:0]             apb_pstrb;
  logic [2:0]             apb_pprot;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic                   irq;

  logic                   scan_en;
  logic                   test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  hochtor_ohp dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_clk0        (rx_clk[0]),
    .rx_clk1        (rx_clk[1]),
    .rx_clk2        (rx_clk[2]),
    .rx_clk3        (rx_clk[3]),
    .rx_clk4        (rx_clk[4]),
    .rx_clk5        (rx_clk[5]),
    .rx_clk6        (rx_clk[6]),
    .rx_clk7        (rx_clk[7]),
    .rx_rst_n0      (rx_rst_n[0]),
    .rx_rst_n1      (rx_rst_n[1]),
    .rx_rst_n2      (rx_rst_n[2]),
    .rx_rst_n3      (rx_rst_n[3]),
    .rx_rst_n4      (rx_rst_n[4]),
    .rx_rst_n5      (rx_rst_n[5]),
    .rx_rst_n6      (rx_rst_n[6]),
    .rx_rst_n7      (rx_rst_n[7]),
    .tx_clk         (tx_clk),
    .tx_rst_n       (tx_rst_n),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .line_rx0_data  (line_rx_data[0]),
    .line_rx0_valid (line_rx_valid[0]),
    .line_rx1_data  (line_rx_data[1]),
    .line_rx1_valid (line_rx_valid[1]),
    .line_rx2_data  (line_rx_data[2]),
    .line_rx2_valid (line_rx_valid[2]),
    .line_rx3_data  (line_rx_data[3]),
    .line_rx3_valid (line_rx_valid[3]),
    .line_rx4_data  (line_rx_data[4]),
    .line_rx4_valid (line_rx_valid[4]),
    .line_rx5_data  (line_rx_data[5]),
    .line_rx5_valid (line_rx_valid[5]),
    .line_rx6_data  (line_rx_data[6]),
    .line_rx6_valid (line_rx_valid[6]),
    .line_rx7_data  (line_rx_data[7]),
    .line_rx7_valid (line_rx_valid[7]),
    .line_tx0_data  (line_tx_data[0]),
    .line_tx0_valid (line_tx_valid[0]),
    .line_tx1_data  (line_tx_data[1]),
    .line_tx1_valid (line_tx_valid[1]),
    .line_tx2_data  (line_tx_data[2]),
    .line_tx2_valid (line_tx_valid[2]),
    .line_tx3_data  (line_tx_data[3]),
    .line_tx3_valid (line_tx_valid[3]),
    .line_tx4_data  (line_tx_data[4]),
    .line_tx4_valid (line_tx_valid[4]),
    .line_tx5_data  (line_tx_data[5]),
    .line_tx5_valid (line_tx_valid[5]),
    .line_tx6_data  (line_tx_data[6]),
    .line_tx6_valid (line_tx_valid[6]),
    .line_tx7_data  (line_tx_data[7]),
    .line_tx7_valid (line_tx_valid[7]),
    .oduc_rx_data   (oduc_rx_data),
    .oduc_rx_valid  (oduc_rx_valid),
    .oduc_rx_sof    (oduc_rx_sof),
    .oduc_rx_ready  (oduc_rx_ready),
    .oduc_tx_data   (oduc_tx_data),
    .oduc_tx_valid  (oduc_tx_valid),
    .oduc_tx_sof    (oduc_tx_sof),
    .oduc_tx_ready  (oduc_tx_ready),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_pprot      (apb_pprot),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .irq            (irq),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  line_ctrl_t  line_ctrl     [LANES];
  tx_expect_t  tx_expect     [LANES];
  logic [63:0] tti_known     [LANES];
  logic [7:0]  rx_mfas_base;
  int          lead_words    [LANES];
  longint      rx_phase_fs   [LANES];
  bit          lanes_configured;
  bit          reset_done;
  bit          hold_tx_reset;
  logic [LANES-1:0] lanes_running;
  logic        fill_allowed;
  int          resync_request;
  int          latency_clear;

  int          gen_frame     [LANES];
  int          gen_index     [LANES];
  int          rx_errors     [LANES];
  int          rx_words      [LANES];
  int          rx_skipped    [LANES];
  int          rx_jumps      [LANES];
  int          tx_errors     [LANES];
  int          tx_words      [LANES];
  int          tx_fills      [LANES];
  int          tx_lost       [LANES];
  int          tx_position   [LANES];
  int          tx_realigns   [LANES];
  int          tx_bei_sum    [LANES];
  int          tx_heads      [LANES];
  int          tx_bip_checks [LANES];
  logic [15:0] tx_head_gcc0  [LANES];
  logic [7:0]  tx_head_status[LANES];
  logic        tx_strict     [LANES];
  longint      latency_min_ps[LANES];
  longint      latency_max_ps[LANES];
  int          level_min     [LANES];
  int          level_max     [LANES];

  int          framer_frame;
  int          framer_index;
  logic [7:0]  framer_mfas_base;

  // Reset barriers, set when a reset is asserted at a port
  longint      rx_barrier_ps [LANES];
  int          rx_barrier_arm [LANES];
  longint      oduc_barrier_ps;
  int          oduc_barrier_arm;
  longint      tx_barrier_ps;
  int          tx_barrier_arm;

  // Words read while core_clk runs slow are not checked
  bit               oduc_check_on;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    ohp_tb_lane #(.LANE(k)) u_lane (
      .core_clk         (core_clk),
      .tx_clk           (tx_clk),
      .ctrl             (line_ctrl[k]),
      .rx_mfas_base     (rx_mfas_base),
      .rx_clk           (rx_clk[k]),
      .line_rx_data     (line_rx_data[k]),
      .line_rx_valid    (line_rx_valid[k]),
      .gen_frame        (gen_frame[k]),
      .gen_index        (gen_index[k]),
      .oduc_rx_valid    (oduc_rx_valid),
      .oduc_rx_sof      (oduc_rx_sof),
      .oduc_rx_ready    (oduc_rx_ready),
      .oduc_rx_word     (oduc_rx_data[128*k +: 128]),
      .oduc_check_enable (oduc_check_on),
      .rx_barrier_ps    (rx_barrier_ps[k]),
      .rx_barrier_arm   (rx_barrier_arm[k]),
      .oduc_barrier_ps  (oduc_barrier_ps),
      .oduc_barrier_arm (oduc_barrier_arm),
      .tx_barrier_ps    (tx_barrier_ps),
      .tx_barrier_arm   (tx_barrier_arm),
      .framer_accept    (oduc_tx_valid && oduc_tx_ready && reset_done),
      .check_enable     (reset_done),
      .framer_frame     (framer_frame),
      .framer_index     (framer_index),
      .framer_mfas_base (framer_mfas_base),
      .line_tx_data     (line_tx_data[k]),
      .line_tx_valid    (line_tx_valid[k]),
      .tx_expect        (tx_expect[k]),
      .tti_known        (tti_known[k]),
      .fill_allowed     (fill_allowed),
      .resync_request   (resync_request),
      .rx_errors        (rx_errors[k]),
      .rx_words         (rx_words[k]),
      .rx_skipped       (rx_skipped[k]),
      .rx_jumps         (rx_jumps[k]),
      .tx_errors        (tx_errors[k]),
      .tx_words         (tx_words[k]),
      .tx_fills         (tx_fills[k]),
      .tx_lost          (tx_lost[k]),
      .tx_position      (tx_position[k]),
      .tx_realigns      (tx_realigns[k]),
      .tx_bei_sum       (tx_bei_sum[k]),
      .tx_heads         (tx_heads[k]),
      .tx_bip_checks    (tx_bip_checks[k]),
      .tx_head_gcc0     (tx_head_gcc0[k]),
      .tx_head_status   (tx_head_status[k]),
      .tx_strict        (tx_strict[k]),
      .latency_min_ps   (latency_min_ps[k]),
      .latency_max_ps   (latency_max_ps[k]),
      .level_min        (level_min[k]),
      .level_max        (level_max[k]),
      .latency_clear    (latency_clear),
      .core_period_ps   (core_period_ps),
      .tx_period_ps     (TX_PERIOD_FS / 1000)
    );

    initial begin
      wait (lanes_configured);
      if (lanes_running[k]) begin
        u_lane.start(lead_words[k]);
        u_lane.u_rx_clock.configure(RX_PERIOD_FS, rx_ppm, rx_phase_fs[k]);
      end
    end
  end

  // ==========================================================================
  // Error count and reporting
  // ==========================================================================

  int bench_errors;

  task automatic fail(input string message);
    bench_errors++;
    if (bench_errors <= 20) begin
      $display("BENCH ERROR %0t ps: %s", $time, message);
    end
  endtask

  function automatic int total_errors();
    int sum;
    sum = bench_errors;
    for (int k = 0; k < LANES; k++) begin
      sum += rx_errors[k] + tx_errors[k];
    end
    return sum;
  endfunction

  task automatic finish_run();
    int errors;
    errors = total_errors();
    $display("run %s: %0d errors at %0t ps", test_name, errors, $time);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ==========================================================================
  // ODUCn transmit source
  // ==========================================================================

  localparam int IDLE_NONE   = 0;
  localparam int IDLE_SINGLE = 1;
  localparam int IDLE_GAP    = 2;

  bit  framer_enable;
  int  framer_idle_mode;
  int  framer_gap_cycles;
  int  framer_short_frame;
  bit  framer_short_idle;
  int  core_cycle;
  int  framer_idle_cycles;
  bit  framer_stale;

  function automatic logic [1023:0] framer_data(int frame, int index);
    logic [1023:0] data;
    for (int k = 0; k < LANES; k++) begin
      data[128*k +: 128] = framer_word(k, frame, index, framer_mfas_base);
    end
    return data;
  endfunction

  always @(posedge core_clk) begin
    int  frame;
    int  index;
    bit  idle;
    bit  short_start;
    core_cycle <= core_cycle + 1;

    frame = framer_frame;
    index = framer_index;
    short_start = 1'b0;
    if (oduc_tx_valid && oduc_tx_ready && reset_done) begin
      short_start = index == 0 && framer_short_frame != 0;
      index++;
      if (index == FRAME_WORDS || (framer_short_frame != 0 && index == framer_short_frame)) begin
        index = 0;
        frame++;
        framer_short_frame <= 0;
      end
    end

    idle = !framer_enable || (short_start && framer_short_idle);
    if (framer_idle_mode == IDLE_SINGLE && core_cycle % 20 == 0) begin
      idle = 1'b1;
    end
    if (framer_idle_mode == IDLE_GAP && framer_gap_cycles > 0) begin
      idle = 1'b1;
      framer_gap_cycles <= framer_gap_cycles - 1;
    end
    if (idle) begin
      framer_idle_cycles <= framer_idle_cycles + 1;
    end

    framer_frame  <= frame;
    framer_index  <= index;
    oduc_tx_valid <= !idle;
    oduc_tx_sof   <= index == 0;
    if (frame != framer_frame || index != framer_index || framer_stale) begin
      oduc_tx_data <= framer_data(frame, index);
      framer_stale <= 1'b0;
    end
  end

  // ==========================================================================
  // ODUCn receive sink
  // ==========================================================================

  localparam int READY_HIGH   = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_THIRD  = 2;
  localparam int READY_RANDOM = 3;

  int   rx_stall_mode;
  int   rx_ready_mode;
  int   rx_ready_percent;
  int   rx_stall_cycles;
  logic rx_ready_plan;
  logic rx_ready_first_hold;

  assign oduc_rx_ready = rx_ready_plan && !rx_ready_first_hold;

  always @(posedge core_clk) begin
    logic plan;
    plan = 1'b1;
    if (rx_stall_mode != 0) begin
      plan = (core_cycle % 300) >= 10;
    end
    case (rx_ready_mode)
      READY_TOGGLE: plan = core_cycle % 2 == 0;
      READY_THIRD:  plan = core_cycle % 3 == 0;
      READY_RANDOM: plan = $urandom_range(0, 99) < rx_ready_percent;
      default: ;
    endcase
    if (rx_stall_cycles > 0) begin
      plan = 1'b0;
      rx_stall_cycles <= rx_stall_cycles - 1;
    end
    rx_ready_plan <= plan;
  end

  // --------------------------------------------------------------- alignment at the port
  // A new alignment shows as a word after a long run of valid low. Within an
  // alignment valid is low for a cycle or two at most while the receive clocks
  // run, since every lane is read as soon as it holds a word, so the end of an
  // alignment shows as the start of such a run. At most four words follow the end, so the deficit it ended
  // at is no more than the one seen at the last valid word.
  localparam int  START_GAP       = 16;
  localparam real DEFICIT_HOLD    = 25.0;
  localparam int  FIRST_HOLDS     = 8;

  int  valid_low_run;
  int  align_starts;
  int  align_ends;
  bit  in_alignment;
  bit  episode_active;
  int  episode_cycle;
  int  first_hold_offset;
  int  first_holds_done;
  bit  deficit_check;
  int  align_end_allowed;
  real line_rate;
  real rx_deficit;
  real rx_deficit_max;
  real deficit_at_valid;
  real deficit_at_end;
  int  port_position;
  bit  retime_loss_pending;
  int  retime_loss_position;
  real retime_loss_words;

  // ready is held low in cycle first_hold_offset of the next alignment, cycle 0
  // being its first word
  assign rx_ready_first_hold = first_hold_offset >= 0
                               && ((episode_active && episode_cycle == first_hold_offset)
                                   || (!episode_active && first_hold_offset == 0 && oduc_rx_valid === 1'b1
                                       && valid_low_run >= START_GAP));

  always @(posedge core_clk) begin
    bit  started;
    bit  pop;
    real deficit;
    started = oduc_rx_valid === 1'b1 && valid_low_run >= START_GAP;
    pop = oduc_rx_valid === 1'b1 && oduc_rx_ready === 1'b1;

    valid_low_run <= oduc_rx_valid === 1'b1 ? 0 : valid_low_run + 1;

    // Deficit against the line rate, as the specification counts the words
    // that oduc_rx_ready has held back
    deficit = rx_deficit + line_rate - (pop ? 1.0 : 0.0);

    // line position of the word taken
    if (pop) begin
      port_position = oduc_rx_sof === 1'b1 ? g_lane[0].u_lane.frame_from_tag(oduc_rx_data[15:0]) * FRAME_WORDS
                                           : port_position + 1;
    end

    // A retime's line loss comes off once, at the pop of the first word that the
    // limiting lane sent at its new phase. The deficit has taken up the loss by
    // then, so the clamp at 0 does not cut it.
    if (pop && retime_loss_pending && port_position >= retime_loss_position) begin
      deficit = deficit - retime_loss_words;
      retime_loss_pending = 1'b0;
    end
    deficit = deficit < 0.0 ? 0.0 : deficit;

    // alignment end
    if (in_alignment && oduc_rx_valid !== 1'b1 && valid_low_run + 1 == START_GAP) begin
      in_alignment = 1'b0;
      align_ends++;
      deficit_at_end = deficit_at_valid;
      if (deficit_check && align_end_allowed == 0 && deficit_at_end < DEFICIT_HOLD) begin
        fail($sformatf("alignment ended with the receive deficit at most %0.1f words, below %0.1f",
                       deficit_at_end, DEFICIT_HOLD));
      end
      if (align_end_allowed > 0) begin
        align_end_allowed <= align_end_allowed - 1;
      end
    end

    if (started) begin
      align_starts <= align_starts + 1;
      in_alignment = 1'b1;
      deficit = 0.0;
      rx_deficit_max = 0.0;
      if (first_hold_offset > 0) begin
        episode_active <= 1'b1;
        episode_cycle <= 1;
      end else if (first_hold_offset == 0) begin
        first_holds_done <= first_holds_done + 1;
        first_hold_offset <= first_holds_done + 1 < FIRST_HOLDS ? first_holds_done + 1 : -1;
      end
    end else if (episode_active) begin
      if (episode_cycle >= first_hold_offset) begin
        episode_active <= 1'b0;
        first_holds_done <= first_holds_done + 1;
        first_hold_offset <= first_holds_done + 1 < FIRST_HOLDS ? first_holds_done + 1 : -1;
      end else begin
        episode_cycle <= episode_cycle + 1;
      end
    end

    rx_deficit = deficit;
    if (deficit > rx_deficit_max) begin
      rx_deficit_max = deficit;
    end
    if (oduc_rx_valid === 1'b1) begin
      deficit_at_valid = rx_deficit_max;
    end
  end

  // ==========================================================================
  // Port checks
  // ==========================================================================

  int  rx_sof_count;
  int  core_reset_edges;
  int  tx_reset_edges;

  logic [1023:0] stalled_rx_data;
  logic          stalled_rx_sof;
  bit            rx_stalled;
  bit            core_reset_held;

  // A stalled receive word holds, and every lane carries word 0 of one frame with
  // sof. A core reset asserted before the edge ends the hold.
  always @(posedge core_clk) begin
    if (rx_stalled && reset_done && !core_reset_held
        && (oduc_rx_valid !== 1'b1 || oduc_rx_sof !== stalled_rx_sof || oduc_rx_data !== stalled_rx_data)) begin
      fail("oduc_rx word changed while oduc_rx_ready was low");
    end
    core_reset_held = core_rst_n !== 1'b1;
    rx_stalled = oduc_rx_valid === 1'b1 && oduc_rx_ready === 1'b0;
    stalled_rx_data = oduc_rx_data;
    stalled_rx_sof = oduc_rx_sof;

    if (oduc_rx_valid && oduc_rx_ready && oduc_rx_sof && reset_done) begin
      for (int k = 1; k < LANES; k++) begin
        if (oduc_rx_data[128*k +: 16] !== oduc_rx_data[15:0]) begin
          fail($sformatf("oduc_rx sof: lane %0d carries frame tag %h, lane 0 %h",
                         k, oduc_rx_data[128*k +: 16], oduc_rx_data[15:0]));
        end
      end
      rx_sof_count <= rx_sof_count + 1;
    end
  end

  // No transfer while the logic behind the port is in reset. The grace covers the
  // reset pipeline before the port flops see a core reset, and for a transmit reset
  // also its tx_clk synchronizer and the three idle cycles after which tx_dist drops
  // its pending slots.
  localparam int CORE_RESET_GRACE = RESET_STAGES + 3;
  localparam int TX_RESET_GRACE   = 2 * (RESET_STAGES + 2) + 8;

  always @(posedge core_clk) begin
    core_reset_edges <= core_rst_n ? 0 : core_reset_edges + 1;
    tx_reset_edges   <= tx_rst_n ? 0 : tx_reset_edges + 1;
    if (core_reset_edges > CORE_RESET_GRACE && oduc_rx_valid !== 1'b0) begin
      fail("oduc_rx_valid high during core reset");
    end
    if ((core_reset_edges > CORE_RESET_GRACE || tx_reset_edges > TX_RESET_GRACE) && oduc_tx_ready !== 1'b0) begin
      fail("oduc_tx_ready high during reset");
    end
    if (reset_done && (oduc_rx_valid === 1'bx || oduc_tx_ready === 1'bx || oduc_rx_sof === 1'bx)) begin
      fail("unknown ODUCn control output after reset");
    end
  end

  // Every slot writes one word into every lane and all lanes read at the same
  // count, so each lane sends the word of the same transfer in the same cycle
  always @(negedge tx_clk) begin
    if (reset_done && line_tx_valid === {LANES{1'b1}}) begin
      for (int k = 1; k < LANES; k++) begin
        if (tx_position[k] != tx_position[0]) begin
          fail($sformatf("line_tx lane %0d sends transfer %0d while lane 0 sends %0d", k, tx_position[k],
                         tx_position[0]));
        end
      end
    end
  end

  // All lanes send together and start frames in the same tx_clk cycle
  always @(posedge tx_clk) begin
    logic head0;
    logic head;
    if (reset_done && line_tx_valid !== {LANES{1'b0}} && line_tx_valid !== {LANES{1'b1}}) begin
      fail($sformatf("line_tx_valid differs between lanes: %b", line_tx_valid));
    end
    head0 = line_tx_data[0][127:80] == FAS_PATTERN;
    for (int k = 1; k < LANES; k++) begin
      head = line_tx_data[k][127:80] == FAS_PATTERN;
      if (reset_done && line_tx_valid[0] && head !== head0) begin
        fail($sformatf("line_tx lane %0d head %b, lane 0 head %b", k, head, head0));
      end
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  // Edge that took the last access's setup cycle, and accesses made since the
  // start of the run
  longint apb_setup_ps;
  int     apb_accesses;

  // Branches of one run that reach registers side by side take turns
  semaphore apb_bus = new(1);

  // Signals change 1 ps after the apb_clk edge, so no simulator sees them at the
  // edge that launches them. A chained transfer starts its setup cycle at once,
  // from the edge that ended the transfer before it.
  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              input logic [3:0] strobe, input bit chained, output logic [31:0] rdata,
                              output bit error);
    int    waited;
    string kind;
    apb_bus.get(1);
    if (write) begin
      kind = "write";
    end else begin
      kind = "read";
    end

    if (!chained) begin
      @(posedge apb_clk);
      #1;
    end
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? wdata : 32'h0;
    apb_pstrb   = write ? strobe : 4'h0;
    apb_pprot   = 3'b010;

    @(posedge apb_clk);
    apb_setup_ps = longint'($time);
    apb_accesses++;
    #1;
    apb_penable = 1'b1;

    waited = 0;
    @(posedge apb_clk);
    while (apb_pready !== 1'b1 && waited < APB_TIMEOUT) begin
      waited++;
      @(posedge apb_clk);
    end
    if (waited >= APB_TIMEOUT) begin
      fail($sformatf("APB %s %h: no pready after %0d cycles", kind, address, waited));
    end
    rdata = apb_prdata;
    error = apb_pslverr === 1'b1;
    if (apb_pslverr === 1'bx) begin
      fail($sformatf("APB %h: unknown PSLVERR", address));
    end

    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_bus.put(1);
  endtask

  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            input logic [3:0] strobe, output logic [31:0] rdata, output bit error);
    apb_transfer(write, address, wdata, strobe, 1'b0, rdata, error);
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit          error;
    apb_access(1'b1, address, wdata, 4'hF, rdata, error);
    if (error) begin
      fail($sformatf("APB write %h: PSLVERR", address));
    end
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] rdata);
    bit error;
    apb_access(1'b0, address, 32'h0, 4'h0, rdata, error);
    if (error) begin
      fail($sformatf("APB read %h: PSLVERR", address));
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] mask,
                             input logic [31:0] value, input string what);
    logic [31:0] rdata;
    apb_read(address, rdata);
    if ((rdata & mask) !== (value & mask)) begin
      fail($sformatf("%s (%h): read %h, expected %h under mask %h", what, address, rdata, value, mask));
    end
  endtask

  task automatic expect_error(input bit write, input logic [15:0] address, input logic [3:0] strobe,
                              input string what);
    logic [31:0] rdata;
    bit          error;
    apb_access(write, address, 32'hA5A5_5A5A, strobe, rdata, error);
    if (!error) begin
      fail($sformatf("%s (%h): no PSLVERR", what, address));
    end
  endtask

  function automatic logic [15:0] lane_address(int lane, logic [9:0] offset);
    return LANE_BASE + 16'(lane) * 16'h1000 + 16'(offset);
  endfunction

  task automatic lane_read(input int lane, input logic [9:0] offset, output logic [15:0] value);
    logic [31:0] rdata;
    apb_read(lane_address(lane, offset), rdata);
    if (rdata[31:16] !== 16'h0) begin
      fail($sformatf("lane %0d offset %h: upper half %h", lane, offset, rdata[31:16]));
    end
    value = rdata[15:0];
  endtask

  task automatic lane_write(input int lane, input logic [9:0] offset, input logic [15:0] value);
    apb_write(lane_address(lane, offset), {16'h0, value});
  endtask

  task automatic lane_counter(input int lane, input logic [9:0] offset, output logic [31:0] value);
    logic [15:0] low;
    logic [15:0] high;
    lane_read(lane, offset, low);
    lane_read(lane, offset + 10'h004, high);
    value = {high, low};
  endtask

  task automatic expect_lane(input int lane, input logic [9:0] offset, input logic [15:0] mask,
                             input logic [15:0] value, input string what);
    logic [15:0] seen;
    lane_read(lane, offset, seen);
    if ((seen & mask) !== (value & mask)) begin
      fail($sformatf("lane %0d %s: read %h, expected %h under mask %h", lane, what, seen, value, mask));
    end
  endtask

  task automatic expect_lane_counter(input int lane, input logic [9:0] offset, input int low,
                                     input int high, input string what);
    logic [31:0] value;
    lane_counter(lane, offset, value);
    if (int'(value) < low || int'(value) > high) begin
      fail($sformatf("lane %0d %s: %0d, expected %0d to %0d", lane, what, value, low, high));
    end
  endtask

  // ==========================================================================
  // Timing tasks
  // ==========================================================================

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_ns(input int ns);
    #(longint'(ns) * 1000);
  endtask

  task automatic wait_frames(input int frames);
    int target;
    target = gen_frame[0] + frames;
    wait (gen_frame[0] >= target);
  endtask

  task automatic wait_aligned(input int frames_max, input string what);
    int start_count;
    int limit;
    start_count = rx_sof_count;
    limit = gen_frame[0] + frames_max;
    wait (rx_sof_count > start_count || gen_frame[0] >= limit);
    if (rx_sof_count == start_count) begin
      fail($sformatf("%s: no ODUCn sof within %0d frames", what, frames_max));
    end
  endtask

  task automatic wait_tx_strict(input int frames_max, input string what);
    int limit;
    bit all;
    limit = gen_frame[0] + frames_max;
    do begin
      @(posedge tx_clk);
      all = 1'b1;
      for (int k = 0; k < LANES; k++) begin
        all &= tx_strict[k];
      end
    end while (!all && gen_frame[0] < limit);
    if (!all) begin
      fail($sformatf("%s: line transmit not in step within %0d frames", what, frames_max));
    end
  endtask

  task automatic set_expect_all(input tx_expect_t value);
    for (int k = 0; k < LANES; k++) begin
      tx_expect[k] = value;
    end
  endtask

  function automatic tx_expect_t steady_expect();
    tx_expect_t value;
    value.bdi        = 2'(EXPECT_CLEAR);
    value.iae        = 2'(EXPECT_CLEAR);
    value.bei        = 2'(EXPECT_CLEAR);
    value.subst      = 2'(SUBST_NONE);
    value.gcc0       = 2'(GCC0_ZERO);
    value.bip_invert = 1'b0;
    value.bip_check  = 1'b1;
    value.steady     = 1'b1;
    return value;
  endfunction

  // Fill words move the framer's sof on the line, and the lanes then send IAE
  // for 16 frames
  bit tx_iae_open;

  function automatic tx_expect_t loose_expect();
    tx_expect_t value;
    value = steady_expect();
    value.iae       = tx_iae_open ? 2'(EXPECT_ANY) : 2'(EXPECT_CLEAR);
    value.bdi       = 2'(EXPECT_ANY);
    value.bei       = 2'(EXPECT_ANY);
    value.gcc0      = 2'(GCC0_ANY);
    value.bip_check = 1'b0;
    value.steady    = 1'b0;
    return value;
  endfunction

  task automatic resync_transmit();
    resync_request++;
    set_expect_all(loose_expect());
  endtask

  // ==========================================================================
  // Start
  // ==========================================================================

  // Runs that do not probe the receive crossings may put every rx_clk edge at one
  // instant, which cuts the simulator's time steps to a third.
  bit rx_phases_common;

  // Lane order in the skew, so that each deskew slice leads in some run
  int skew_rotation;

  task automatic configure_clocks();
    longint core_period_fs;
    longint common_phase_fs;
    core_period_fs = longint'(period_ns * 1.0e6 + 0.5);
    core_period_ps = (core_period_fs + 500) / 1000;
    line_rate = real'(core_period_fs) / real'(RX_PERIOD_FS) * (1.0 + real'(rx_ppm) / 1.0e6);
    u_core_clock.configure(core_period_fs, 0, 0);
    u_tx_clock.configure(TX_PERIOD_FS, tx_ppm, longint'($urandom_range(0, 1_215_000)));
    u_apb_clock.configure(APB_PERIOD_FS, 0, longint'($urandom_range(0, 9_999)) * 1000);
    common_phase_fs = longint'($urandom_range(0, 1_215_000));
    for (int k = 0; k < LANES; k++) begin
      longint head_fs;
      rx_phase_fs[k] = rx_phases_common ? common_phase_fs : longint'($urandom_range(0, 1_215_000));
      // Lane k sends its first FAS at 200 ns plus (k + skew_rotation) mod 8
      // sevenths of the skew
      head_fs = 200_000_000 + longint'((k + skew_rotation) % LANES) * SKEW_PS * 1000 / (LANES - 1);
      lead_words[k] = int'((head_fs - rx_phase_fs[k] + RX_PERIOD_FS / 2) / RX_PERIOD_FS);
    end
    lanes_configured = 1'b1;
  endtask

  // Transfers count from reset_done, which comes before the transmit side can grant
  // a slot, so a random start state before reset never enters the checks.
  task automatic release_resets();
    wait_ns(100);
    apb_rst_n = 1'b1;
    wait_ns(20);
    core_rst_n = 1'b1;
    wait_core(CORE_RESET_GRACE + 4);
    reset_done = 1'b1;
    tx_rst_n = !hold_tx_reset;
    wait_ns(10);
    rx_rst_n = '1;
  endtask

  // Clears every read-clear counter of one lane
  task automatic clear_lane_counters(input int lane);
    logic [31:0] value;
    lane_counter(lane, BIP_ERR_CNT, value);
    lane_counter(lane, BEI_CNT, value);
    lane_counter(lane, BIAE_CNT, value);
    lane_counter(lane, OOF_CNT, value);
    lane_counter(lane, RX_FRAME_CNT, value);
  endtask

  task automatic start_traffic();
    configure_clocks();
    framer_enable = 1'b1;
    release_resets();
    wait_aligned(8, "first alignment");
    wait_tx_strict(4, "first transmit frame");
    set_expect_all(loose_expect());
    wait_frames(1);
    set_expect_all(steady_expect());
  endtask

  // ==========================================================================
  // Transmit head log
  // ==========================================================================

  localparam int LOG_HEADS = 64;

  int          heads_seen     [LANES];
  int          bdi_heads      [LANES];
  int          biae_heads     [LANES];
  int          iae_heads      [LANES];
  logic [15:0] gcc0_log       [LANES][LOG_HEADS];

  initial begin
    for (int k = 0; k < LANES; k++) begin
      heads_seen[k] = 0;
      bdi_heads[k]  = 0;
      biae_heads[k] = 0;
      iae_heads[k]  = 0;
    end
  end

  always @(negedge tx_clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (tx_heads[k] != heads_seen[k]) begin
        heads_seen[k] = tx_heads[k];
        gcc0_log[k][heads_seen[k] % LOG_HEADS] = tx_head_gcc0[k];
        if (tx_head_status[k][3]) begin
          bdi_heads[k]++;
        end
        if (tx_head_status[k][2]) begin
          iae_heads[k]++;
        end
        if (tx_head_status[k][7:4] == BEI_BIAE) begin
          biae_heads[k]++;
        end
      end
    end
  end

  task automatic wait_heads(input int lane, input int heads);
    int target;
    target = heads_seen[lane] + heads;
    wait (heads_seen[lane] >= target || bench_errors > 50);
  endtask

  // ==========================================================================
  // Bench self-check against the reference model
  // ==========================================================================

  localparam int VECTOR_WORDS = 96;

  word_t vectors [VECTOR_WORDS];

  function automatic logic [7:0] tx_frame_bip(int lane, int frame, logic [7:0] mfas_base);
    logic [7:0] parity;
    parity = 8'h00;
    for (int index = 0; index < FRAME_WORDS; index++) begin
      parity = parity ^ bip_word(framer_word(lane, frame, index, mfas_base), index);
    end
    return parity;
  endfunction

  // Word order as model/gen_vectors.py writes it
  task automatic check_vectors();
    string      vector_file;
    word_t      expected;
    logic [7:0] mfas;
    int         entry;
    int         mismatches;
    for (int slot = 0; slot < VECTOR_WORDS; slot++) begin
      vectors[slot] = 'x;
    end
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/otuc_vectors.hex";
    end
    $readmemh(vector_file, vectors);
    mismatches = 0;
    entry = 0;

    for (int k = 0; k < LANES; k++) begin
      for (int frame = 1; frame <= 4; frame++) begin
        mfas = 8'(frame);
        expected = rx_overhead_word(k, frame, mfas, rx_trace_byte(k, frame), rx_frame_bip(k, frame - 2), 8'h00);
        mismatches += int'(vectors[entry] !== expected);
        entry++;
      end
    end
    for (int k = 0; k < LANES; k++) begin
      mismatches += int'(vectors[entry] !== rx_clean_word(k, 2, 1));
      mismatches += int'(vectors[entry + 1] !== rx_clean_word(k, 2, 238));
      mismatches += int'(vectors[entry + 2] !== rx_clean_word(k, 2, 239));
      mismatches += int'(vectors[entry + 3] !== rx_clean_word(k, 2, 955));
      entry += 4;
    end
    for (int k = 0; k < LANES; k++) begin
      for (int frame = 2; frame <= 4; frame++) begin
        expected = framer_word(k, frame, 0, 8'h5A);
        mfas = get_byte(expected, BYTE_MFAS);
        expected[127:80] = FAS_PATTERN;
        expected = set_byte(expected, BYTE_SM_TTI, tx_trace_byte(k, int'(mfas[5:0])));
        expected = set_byte(expected, BYTE_SM_BIP, tx_frame_bip(k, frame - 2, 8'h5A));
        expected = set_byte(expected, BYTE_SM_STATUS, 8'h00);
        expected = set_byte(expected, BYTE_GCC0_HI, 8'h00);
        expected = set_byte(expected, BYTE_GCC0_LO, 8'h00);
        mismatches += int'(vectors[entry] !== expected);
        entry++;
      end
    end
    for (int k = 0; k < LANES; k++) begin
      mismatches += int'(vectors[entry] !== framer_word(k, 3, 100, 8'h5A));
      entry++;
    end

    if (mismatches != 0) begin
      fail($sformatf("bench content differs from the reference model in %0d of %0d words", mismatches, entry));
    end
  endtask

  // ==========================================================================
  // Common checks
  // ==========================================================================

  // The buffer holds EB_DEPTH/2 to EB_DEPTH/2+3 words at a read. TX_LEVEL sees the
  // reads up to three words late, and one word has just left between two reads.
  localparam int LEVEL_LOW  = EB_DEPTH / 2;
  localparam int LEVEL_HIGH = EB_DEPTH / 2 + 3;

  task automatic check_tx_levels(input string what);
    logic [15:0] value;
    int          low;
    int          high;
    low = LEVEL_LOW - 1;
    high = LEVEL_HIGH + 3;
    for (int k = 0; k < LANES; k++) begin
      lane_read(k, TX_LEVEL, value);
      if (int'(value[7:0]) < low || int'(value[7:0]) > high || int'(value[15:8]) > high) begin
        fail($sformatf("%s: lane %0d TX_LEVEL level %0d max %0d, bound %0d to %0d",
                       what, k, value[7:0], value[15:8], low, high));
      end
    end
  endtask

  task automatic check_rx_counters_clean(input int lane);
    expect_lane_counter(lane, BIP_ERR_CNT, 0, 0, "BIP_ERR_CNT");
    expect_lane_counter(lane, OOF_CNT, 0, 0, "OOF_CNT");
  endtask

  // Receive overflow and BIP-8 errors of every lane, cleared before a scenario
  // and read after it
  task automatic clear_rx_faults();
    logic [31:0] value;
    for (int k = 0; k < LANES; k++) begin
      lane_write(k, LANE_ALARM, 16'h0100);
      lane_counter(k, BIP_ERR_CNT, value);
    end
  endtask

  task automatic check_rx_clean(input string what);
    for (int k = 0; k < LANES; k++) begin
      expect_lane(k, LANE_ALARM, 16'h0100, 16'h0000, $sformatf("ALARM rx_overflow after %s", what));
      expect_lane_counter(k, BIP_ERR_CNT, 0, 0, $sformatf("BIP_ERR_CNT after %s", what));
    end
  endtask

  function automatic int sum_of(input int values [LANES]);
    int sum;
    sum = 0;
    for (int k = 0; k < LANES; k++) begin
      sum += values[k];
    end
    return sum;
  endfunction

  task automatic pulse_rx_reset(input int lane, input int ns);
    rx_rst_n[lane] = 1'b0;
    wait_ns(ns);
    rx_rst_n[lane] = 1'b1;
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  // A lane is read well inside a frame, so that the frame being sent on its line
  // is the last one its registers have seen.
  task automatic wait_inside_frame(input int lane);
    wait (gen_index[lane] >= 40 && gen_index[lane] < 850);
  endtask

  task automatic wait_inside_framer_frame();
    wait (framer_index >= 20 && framer_index < 850);
  endtask

  task automatic expect_rx_sm(input int lane, input logic [7:0] status);
    wait_inside_frame(lane);
    expect_lane(lane, RX_SM, 16'hFFFF, {status, rx_frame_bip(lane, gen_frame[lane] - 2)}, "RX_SM");
  endtask

  // RX_SM is read on successive frames of every lane until each bit of the
  // BIP-8 byte has been seen both set and clear. A single frame can leave a
  // stuck bit of the byte unseen on a lane.
  localparam int SM_FRAMES_MAX = 16;

  task automatic check_rx_sm_bits(input logic [7:0] status);
    logic [7:0] seen_set   [LANES];
    logic [7:0] seen_clear [LANES];
    int         last_frame [LANES];
    logic [7:0] bip;
    int         limit;
    bit         done;

    for (int k = 0; k < LANES; k++) begin
      seen_set[k]   = 8'h00;
      seen_clear[k] = 8'h00;
      last_frame[k] = -1;
    end
    limit = gen_frame[0] + SM_FRAMES_MAX;

    do begin
      done = 1'b1;
      for (int k = 0; k < LANES; k++) begin
        if (seen_set[k] != 8'hFF || seen_clear[k] != 8'hFF) begin
          done = 1'b0;
          if (gen_frame[k] != last_frame[k] && gen_index[k] >= 40 && gen_index[k] < 850) begin
            last_frame[k] = gen_frame[k];
            bip = rx_frame_bip(k, gen_frame[k] - 2);
            expect_lane(k, RX_SM, 16'hFFFF, {status, bip}, "RX_SM");
            seen_set[k]   |= bip;
            seen_clear[k] |= ~bip;
          end
        end
      end
      if (!done) begin
        wait_ns(20);
      end
    end while (!done && gen_frame[0] < limit && bench_errors <= 50);

    // every bit seen both ways
    for (int k = 0; k < LANES; k++) begin
      if (seen_set[k] != 8'hFF || seen_clear[k] != 8'hFF) begin
        fail($sformatf("lane %0d RX_SM: BIP-8 bits seen set %h and clear %h within %0d frames",
                       k, seen_set[k], seen_clear[k], SM_FRAMES_MAX));
      end
    end
  endtask

  // Receive state is read twice, one frame apart, so that a bit flipping once
  // a frame cannot pass both reads.
  task automatic check_lane_views();
    int          frame [LANES];
    int          index [LANES];
    logic [7:0]  mfas;
    logic [15:0] value;

    for (int k = 0; k < LANES; k++) begin
      wait_inside_frame(k);
      frame[k] = gen_frame[k];
      index[k] = gen_index[k];
      expect_lane(k, RX_STATUS, 16'h00FF, 16'h0001, "RX_STATUS");
    end
    check_rx_sm_bits(8'h00);
    for (int k = 0; k < LANES; k++) begin
      wait ((gen_frame[k] - frame[k]) * FRAME_WORDS + gen_index[k] - index[k] >= FRAME_WORDS);
      expect_lane(k, RX_STATUS, 16'h00FF, 16'h0001, "RX_STATUS one frame later");
    end

    for (int k = 0; k < LANES; k++) begin
      wait_inside_frame(k);
      mfas = 8'(rx_mfas_base + 8'(gen_frame[k]));
      expect_lane(k, OH_RX_TTI, 16'hFFFF, {mfas, rx_trace_byte(k, int'(mfas[5:0]))}, "OH_RX_TTI");
      expect_lane(k, OH_STATUS, 16'h000C, 16'h0000, "OH_STATUS rx_overrun and tx_late");
      wait_inside_framer_frame();
      expect_lane(k, TX_FRAME_CNT, 16'hFFFF, 16'(framer_frame + 1), "TX_FRAME_CNT low half");
      wait_inside_frame(k);
      lane_read(k, RX_FRAME_CNT, value);
      if (int'(value) < gen_frame[k] - 2 || int'(value) > gen_frame[k]) begin
        fail($sformatf("lane %0d RX_FRAME_CNT %0d in line frame %0d", k, value, gen_frame[k]));
      end
    end
  endtask

  task automatic test_workload();
    int     start_cycle;
    int     rx_start;
    int     tx_start;
    int     cycles;
    int     dropped;
    real    rx_pct;
    real    tx_pct;

    // frame byte 0 at offsets 9 to 15 and 0 of the line words
    for (int k = 0; k < LANES; k++) begin
      line_ctrl[k].byte_shift = 4'(9 + k);
    end
    configure_clocks();
    framer_enable = 1'b1;
    release_resets();
    wait_aligned(8, "first alignment");
    start_cycle = core_cycle;
    rx_start = rx_words[0] - 1;
    tx_start = tx_words[0];

    wait_tx_strict(4, "first transmit frame");
    set_expect_all(loose_expect());
    wait_frames(2);
    set_expect_all(steady_expect());
    wait_frames(6);

    cycles = core_cycle - start_cycle;
    rx_pct = 100.0 * real'(rx_words[0] - rx_start) / real'(cycles);
    tx_pct = 100.0 * real'(tx_words[0] - tx_start) / real'(cycles);
    dropped = sum_of(rx_skipped) + sum_of(tx_lost);
    for (int k = 1; k < LANES; k++) begin
      if (rx_words[k] != rx_words[0]) begin
        fail($sformatf("lane %0d delivered %0d receive words, lane 0 %0d", k, rx_words[k], rx_words[0]));
      end
    end
    $display("FIGURE rx_words_pct %0.3f", rx_pct);
    $display("FIGURE tx_words_pct %0.3f", tx_pct);
    $display("FIGURE dropped_words %0d", dropped);
    $display("FIGURE cycles %0d", cycles);
    if (rx_pct < 73.0 || tx_pct < 73.0 || dropped != 0) begin
      fail($sformatf("throughput rx %0.3f%% tx %0.3f%% dropped %0d", rx_pct, tx_pct, dropped));
    end

    for (int k = 0; k < LANES; k++) begin
      check_rx_counters_clean(k);
      expect_lane(k, LANE_ALARM, 16'h3300, 16'h0000, "ALARM buffer faults and losses after start-up");
    end
    check_lane_views();
    expect_read(TOP_STATUS, 32'h0000_FF01, 32'h0000_FF01, "STATUS aligned, all lanes in frame");
    expect_read(TOP_ALARM, 32'h0000_0003, 32'h0, "ALARM align_lost and tx_fill");
    check_tx_levels("workload");
    check_port_levels("workload");
  endtask

  // ==========================================================================
  // Run: lane_reset_lead
  // ==========================================================================

  task automatic test_lane_reset_lead();
    int jumps;
    start_traffic();

    // leading lane reset alone
    for (int round = 0; round < 2; round++) begin
      wait (gen_index[0] == 100 + 450 * round);
      tx_expect[0].bdi = 2'(EXPECT_ANY);
      pulse_rx_reset(0, 50 + 40 * round);
      wait_aligned(8, $sformatf("realignment after lane 0 reset %0d", round));
      wait_frames(1);
    end
    tx_expect[0].bdi = 2'(EXPECT_CLEAR);

    // realign forced inside the skew window
    for (int round = 0; round < 2; round++) begin
      wait (gen_index[0] == 10 + 50 * round);
      apb_write(TOP_CTRL, 32'h0000_0101);
      wait_aligned(6, $sformatf("realignment after forced realign %0d", round));
      wait_frames(1);
    end

    // short oduc_rx_ready stalls
    jumps = sum_of(rx_jumps);
    rx_stall_mode = 1;
    wait_frames(2);
    rx_stall_mode = 0;
    wait_frames(1);
    if (sum_of(rx_jumps) != jumps) begin
      fail($sformatf("receive words skipped during 10-cycle stalls (%0d jumps)", sum_of(rx_jumps) - jumps));
    end

    expect_read(TOP_ALIGN_CNT, 32'hFFFF_FFFF, 32'd5, "ALIGN_CNT");
    expect_read(TOP_ALARM, 32'h1, 32'h1, "ALARM align_lost");
    for (int k = 1; k < LANES; k++) begin
      check_rx_counters_clean(k);
    end
  endtask

  // ==========================================================================
  // Run: bring_up
  // ==========================================================================

  task automatic test_bring_up();
    start_traffic();
    set_expect_all(steady_expect());
    for (int k = 0; k < LANES; k++) begin
      tx_expect[k].bdi = 2'(EXPECT_ANY);
    end

    // lanes up one at a time, leading lane last
    for (int round = 0; round < 2; round++) begin
      rx_rst_n = '0;
      wait_ns(200);
      for (int k = LANES - 1; k >= 0; k--) begin
        rx_rst_n[k] = 1'b1;
        wait_ns(round == 0 ? 700 : 1300);
      end
      wait_aligned(8, $sformatf("alignment after bring-up %0d", round));
      wait_frames(1);
    end

    expect_read(TOP_STATUS, 32'h0000_FF01, 32'h0000_FF01, "STATUS aligned, all lanes in frame");
    expect_read(TOP_ALIGN_CNT, 32'hFFFF_FFFF, 32'd3, "ALIGN_CNT");
  endtask

  // ==========================================================================
  // Run: tx_reset_phase
  // ==========================================================================

  task automatic check_port_levels(input string what);
    longint latency_low;
    longint latency_high;
    longint tx_period_ps;
    tx_period_ps = TX_PERIOD_FS / 1000;
    // A word is written 4 to 7 core cycles after its transfer, waits behind at most
    // LEVEL_HIGH words and is seen one tx_clk cycle after its read.
    latency_high = 7 * core_period_ps + (LEVEL_HIGH + 1) * tx_period_ps;
    latency_low  = 4 * core_period_ps + tx_period_ps;
    for (int k = 0; k < LANES; k++) begin
      if (level_min[k] < LEVEL_LOW || level_max[k] > LEVEL_HIGH) begin
        fail($sformatf("%s: lane %0d buffer level at the ports %0d to %0d, bound %0d to %0d",
                       what, k, level_min[k], level_max[k], LEVEL_LOW, LEVEL_HIGH));
      end
      if (latency_max_ps[k] > latency_high || latency_min_ps[k] < latency_low) begin
        fail($sformatf("%s: lane %0d port-to-port latency %0d to %0d ps, level bound gives %0d to %0d ps",
                       what, k, latency_min_ps[k], latency_max_ps[k], latency_low, latency_high));
      end
    end
  endtask

  task automatic test_tx_reset_phase();
    longint tx_period_ps;
    longint worst_max;
    longint worst_min;
    int     level_low;
    int     level_high;
    logic [15:0] value;

    skew_rotation = 1;
    rx_phases_common = 1'b1;
    start_traffic();
    tx_period_ps = TX_PERIOD_FS / 1000;
    worst_max = 0;
    worst_min = 64'h7FFF_FFFF_FFFF_FFFF;
    level_low = 1_000;
    level_high = 0;

    for (int round = 0; round < 6; round++) begin
      resync_transmit();
      @(posedge core_clk);
      tx_rst_n = 1'b0;
      latency_clear++;
      wait_ns(40 + 7 * round);
      @(posedge tx_clk);
      #(1 + longint'(round) * tx_period_ps / 6);
      tx_rst_n = 1'b1;
      lane_read(round % LANES, TX_LEVEL, value);

      wait_tx_strict(4, $sformatf("transmit restart %0d", round));
      check_tx_levels($sformatf("restart %0d, first read", round));
      set_expect_all(steady_expect());
      wait_frames(1);
      check_tx_levels($sformatf("restart %0d, steady", round));
      check_port_levels($sformatf("restart %0d", round));
      for (int k = 0; k < LANES; k++) begin
        worst_max = latency_max_ps[k] > worst_max ? latency_max_ps[k] : worst_max;
        worst_min = latency_min_ps[k] < worst_min ? latency_min_ps[k] : worst_min;
        level_low = level_min[k] < level_low ? level_min[k] : level_low;
        level_high = level_max[k] > level_high ? level_max[k] : level_high;
      end
    end

    $display("FIGURE tx_latency_min_ps %0d", worst_min);
    $display("FIGURE tx_latency_max_ps %0d", worst_max);
    $display("FIGURE tx_level_min %0d", level_low);
    $display("FIGURE tx_level_max %0d", level_high);
    for (int k = 0; k < LANES; k++) begin
      expect_lane(k, LANE_ALARM, 16'h0200, 16'h0000, "ALARM tx_underflow");
    end
  endtask

  // ==========================================================================
  // Deskew age spread
  // ==========================================================================

  // Lane 5 trails the others under skew rotation 2. The records of lanes 6
  // and 7 are moved later by line gaps while alignment is off, so the window
  // in which all eight records are young grows to about 30 words. Alignment
  // is then taken while the age of the latest lane has bit 2 set, first with
  // lane 5 latest, then with lane 2 moved behind it, as the two sit on
  // opposite inputs of their pair's minimum. The APB edge grid is coarser
  // than a word, so every lane is delayed by up to 8 more gaps to meet it.
  //
  // The CTRL write waits for the overhead engine's access under way, so the
  // take lands anywhere in a range of about 6 words, often at the same place
  // from one frame to the next. The take is found again from the ODUCn sof
  // that follows it, which gives the latest lane's age to within half a word.
  // Alignment is repeated until that age has bit 2 set with SPREAD_AGE_MARGIN
  // to spare, each time with 3 more gaps (modulo 8) in the latest lane just
  // after its frame start. These are made up in the other lanes before the
  // next alignment.
  localparam int     SPREAD_LEAD_WORDS = 60;
  localparam int     SPREAD_TOLERANCE  = 1;
  localparam int     SPREAD_ATTEMPTS   = 16;
  localparam int     SPREAD_GAP_STEP   = 3;
  localparam real    SPREAD_AGE_MARGIN = 0.1;
  localparam int     SPREAD_LANE2_GAPS = 96;

  // APB edge that starts the CTRL write to the take, less the line edge that
  // drives a frame start to its write into the deskew ring, with an average
  // wait for the engine. The request leaves for the core side two apb_clk
  // edges after the setup cycle ends, which gives 20,000 ps of the sum.
  localparam longint SPREAD_LATENCY_PS = 7_800 + 2 * APB_PERIOD_FS / 1000;

  // Line edge of a frame start to a take at age 0, which puts the age
  // estimate's error between -0.5 and +0.5 words, and the take to the ODUCn
  // sof
  localparam longint SPREAD_RING_PS    = 12_910;
  localparam int     SPREAD_SOF_CYCLES = 4;

  task automatic line_gaps(input int lane, input int every, input int edges);
    if (edges > 0) begin
      @(posedge rx_clk[lane]);
      #1;
      line_ctrl[lane].gap_every = 8'(every);
      repeat (edges) @(posedge rx_clk[lane]);
      #1;
      line_ctrl[lane].gap_every = 8'd0;
    end
  endtask

  task automatic delay_lanes(input int lane, input int own_gaps, input int other_gaps);
    fork
      line_gaps(0, 1, lane == 0 ? own_gaps : other_gaps);
      line_gaps(1, 1, lane == 1 ? own_gaps : other_gaps);
      line_gaps(2, 1, lane == 2 ? own_gaps : other_gaps);
      line_gaps(3, 1, lane == 3 ? own_gaps : other_gaps);
      line_gaps(4, 1, lane == 4 ? own_gaps : other_gaps);
      line_gaps(5, 1, lane == 5 ? own_gaps : other_gaps);
      line_gaps(6, 1, lane == 6 ? own_gaps : other_gaps);
      line_gaps(7, 1, lane == 7 ? own_gaps : other_gaps);
    join
  endtask

  // The latest lane's gaps after its frame start in the alignment before are
  // made up in the other lanes first, so the skew stays as it was
  task automatic align_for_spread(input int latest, input int target, input int owed_gaps, input int late_gaps,
                                  output real latest_age);
    logic [31:0] value;
    longint      rx_period_ps;
    longint      sof_ps;
    longint      enable_ps;
    longint      take_ps;
    real         age_low;
    int          delay_words;
    int          position [LANES];
    int          position_min;
    int          position_max;
    int          expected;
    int          measured;

    // alignment edge and lane delays
    wait (gen_index[latest] == FRAME_WORDS - SPREAD_LEAD_WORDS);
    rx_period_ps = (RX_PERIOD_FS * 1_000_000 / (1_000_000 + rx_ppm) + 500) / 1000;
    sof_ps = longint'($time) + SPREAD_LEAD_WORDS * rx_period_ps;
    enable_ps = u_apb_clock.rise_at_or_after(sof_ps + target * rx_period_ps - SPREAD_LATENCY_PS);
    age_low = real'(enable_ps + SPREAD_LATENCY_PS - sof_ps) / real'(rx_period_ps);
    delay_words = int'($floor(age_low)) - target;
    delay_lanes(latest, delay_words, delay_words + owed_gaps);

    // skew in words from the line positions, one instant for all lanes
    @(posedge rx_clk[latest]);
    #1;
    for (int k = 0; k < LANES; k++) begin
      position[k] = gen_frame[k] * FRAME_WORDS + gen_index[k];
    end
    position_min = position[0];
    position_max = position[0];
    for (int k = 1; k < LANES; k++) begin
      position_min = position[k] < position_min ? position[k] : position_min;
      position_max = position[k] > position_max ? position[k] : position_max;
    end
    expected = position_max - position_min + late_gaps;
    if (position[latest] != position_min) begin
      fail($sformatf("age spread: lane %0d not the latest lane (positions %p)", latest, position));
    end

    // alignment taken inside the window, gaps after the latest frame start
    if (longint'($time) + APB_PERIOD_FS / 1000 / 2 > enable_ps) begin
      fail("age spread: CTRL write too late for the alignment edge");
    end
    fork
      if (late_gaps > 0) begin
        wait (gen_index[latest] == 1);
        line_gaps(latest, 1, late_gaps);
      end
      begin
        wait_until(enable_ps - APB_PERIOD_FS / 1000 / 2);
        fork
          apb_write(TOP_CTRL, 32'h0000_0001);
          begin
            wait_aligned(2, "alignment for the age spread");
            take_ps = longint'($time) - SPREAD_SOF_CYCLES * core_period_ps;
          end
        join
      end
    join
    latest_age = real'(take_ps - sof_ps - delay_words * rx_period_ps - SPREAD_RING_PS) / real'(rx_period_ps)
                 - real'(late_gaps);

    apb_read(TOP_DESKEW_STATUS, value);
    measured = int'(value[15:8]);
    $display("age spread %0d words, expected %0d, lane %0d age %0.1f after %0d gaps", measured, expected, latest,
             latest_age, late_gaps);
    if (measured < expected - SPREAD_TOLERANCE || measured > expected + SPREAD_TOLERANCE) begin
      fail($sformatf("DESKEW_STATUS age spread %0d, expected %0d +/- %0d", measured, expected, SPREAD_TOLERANCE));
    end
  endtask

  function automatic bit bit2_surely_set(input real age);
    real phase;
    phase = age - 8.0 * $floor(age / 8.0);
    return age > 0.0 && age < 32.0 && phase >= 3.5 + SPREAD_AGE_MARGIN && phase <= 7.5 - SPREAD_AGE_MARGIN;
  endfunction

  // The latest lane lags the others by late_gaps at the end
  task automatic age_spread_with(input int latest, input int target, output int late_gaps);
    real latest_age;
    int  owed_gaps;
    int  attempts;

    late_gaps = 0;
    attempts = 0;
    do begin
      if (attempts > 0) begin
        apb_write(TOP_CTRL, 32'h0000_0000);
      end
      owed_gaps = late_gaps;
      late_gaps = (SPREAD_GAP_STEP * attempts) % 8;
      align_for_spread(latest, target, owed_gaps, late_gaps, latest_age);
      attempts++;
    end while (!bit2_surely_set(latest_age) && attempts < SPREAD_ATTEMPTS);
    if (!bit2_surely_set(latest_age)) begin
      fail($sformatf("age spread: bit 2 of lane %0d's age not set in %0d alignments", latest, SPREAD_ATTEMPTS));
    end
  endtask

  task automatic check_age_spread();
    int lag;

    // alignment off, lanes 6 and 7 moved later
    apb_write(TOP_CTRL, 32'h0000_0000);
    fork
      line_gaps(6, 2, 64);
      line_gaps(7, 2, 40);
    join

    // lane 5 latest
    age_spread_with(5, 22, lag);

    // lane 5's lag made up, lane 2 moved 48 words later, behind lane 5
    apb_write(TOP_CTRL, 32'h0000_0000);
    delay_lanes(5, 0, lag);
    line_gaps(2, 2, SPREAD_LANE2_GAPS);
    age_spread_with(2, 16, lag);
  endtask

  // ==========================================================================
  // Run: tx_idle
  // ==========================================================================

  task automatic test_tx_idle();
    logic [31:0] value;
    int          fills;
    int          realigns;

    skew_rotation = 2;
    rx_phases_common = 1'b1;
    start_traffic();
    apb_read(TOP_TX_FILL_CNT, value);
    apb_write(TOP_ALARM, 32'hFFFF_FFFF);

    // single idle cycles
    framer_idle_mode = IDLE_SINGLE;
    wait_frames(2);
    framer_idle_mode = IDLE_NONE;
    wait_frames(1);
    expect_read(TOP_TX_FILL_CNT, 32'hFFFF_FFFF, 32'd0, "TX_FILL_CNT after single idle cycles");
    expect_read(TOP_ALARM, 32'h2, 32'h0, "ALARM tx_fill after single idle cycles");
    check_tx_levels("single idle cycles");

    // long gaps
    for (int round = 0; round < 2; round++) begin
      fills = tx_fills[0];
      realigns = tx_realigns[0];
      fill_allowed = 1'b1;
      for (int k = 0; k < LANES; k++) begin
        tx_expect[k].steady = 1'b1;
        tx_expect[k].iae = 2'(EXPECT_ANY);
      end
      framer_gap_cycles = round == 0 ? 300 : 40;
      framer_idle_mode = IDLE_GAP;
      wait (framer_gap_cycles == 0);
      framer_idle_mode = IDLE_NONE;
      wait_frames(2);
      fill_allowed = 1'b0;
      fills = tx_fills[0] - fills;
      for (int k = 1; k < LANES; k++) begin
        if (tx_fills[k] != tx_fills[0]) begin
          fail($sformatf("lane %0d saw %0d fill words, lane 0 %0d", k, tx_fills[k], tx_fills[0]));
        end
      end
      if (fills < (round == 0 ? 200 : 20)) begin
        fail($sformatf("gap %0d: only %0d fill words", round, fills));
      end
      expect_read(TOP_TX_FILL_CNT, 32'hFFFF_FFFF, 32'(fills), "TX_FILL_CNT after a gap");
      expect_read(TOP_TX_FILL_CNT, 32'hFFFF_FFFF, 32'd0, "TX_FILL_CNT read again");
      expect_read(TOP_ALARM, 32'h2, 32'h2, "ALARM tx_fill after a gap");
      apb_write(TOP_ALARM, 32'h2);
      if (fills % FRAME_WORDS != 0 && tx_realigns[0] == realigns) begin
        fail("no transmit realignment after the gap moved the framer's sof");
      end
      expect_lane(0, LANE_ALARM, 16'h0400, 16'h0400, "ALARM tx_sof_misplaced");
      lane_write(0, LANE_ALARM, 16'h0400);
      check_tx_levels($sformatf("gap %0d", round));
    end
    if (framer_idle_cycles == 0) begin
      fail("framer never idle");
    end

    check_age_spread();
  endtask

  // ==========================================================================
  // Run: reset_each
  // ==========================================================================

  task automatic first_access_after(input string what, input logic [15:0] address, input logic [31:0] value,
                                    input bit error_allowed);
    logic [31:0] rdata;
    bit          error;
    apb_access(1'b0, address, 32'h0, 4'h0, rdata, error);
    if (error && !error_allowed) begin
      fail($sformatf("%s: first access (%h) ended with PSLVERR", what, address));
    end
    if (!error && rdata !== value) begin
      fail($sformatf("%s: first access (%h) read %h, expected %h", what, address, rdata, value));
    end
  endtask

  localparam int DRAIN_PHASES = 6;

  task automatic test_reset_each();
    int          jumps;
    logic [31:0] rdata;
    bit          error;

    // BEI 9 counts as no error, and gives every lane a status byte that is not 0
    for (int k = 0; k < LANES; k++) begin
      line_ctrl[k].bei = 4'd9;
    end
    skew_rotation = 3;
    rx_phases_common = 1'b1;
    start_traffic();

    // receive reset of lane 3 alone
    tx_expect[3].bdi = 2'(EXPECT_ANY);
    wait (gen_index[3] == 500);
    pulse_rx_reset(3, 100);
    lane_read(3, LANE_INFO, rdata[15:0]);
    if (rdata[15:0] !== {8'h01, 8'(EB_DEPTH)}) begin
      fail($sformatf("rx reset: first access read LANE_INFO %h", rdata[15:0]));
    end
    wait_aligned(8, "alignment after lane 3 receive reset");
    wait_frames(2);
    tx_expect[3].bdi = 2'(EXPECT_CLEAR);
    expect_lane(3, LANE_ALARM, 16'h0001, 16'h0001, "ALARM oof after receive reset");

    // transmit reset alone
    jumps = sum_of(rx_jumps);
    resync_transmit();
    tx_rst_n = 1'b0;
    wait_ns(100);
    tx_rst_n = 1'b1;
    first_access_after("tx reset", lane_address(1, LANE_INFO), {16'h0, 8'h01, 8'(EB_DEPTH)}, 1'b0);
    wait_tx_strict(4, "transmit restart after tx reset");
    set_expect_all(steady_expect());
    wait_frames(1);
    if (sum_of(rx_jumps) != jumps) begin
      fail("receive words lost during a transmit reset");
    end

    // APB reset alone
    jumps = sum_of(rx_jumps);
    apb_rst_n = 1'b0;
    wait_ns(100);
    apb_rst_n = 1'b1;
    first_access_after("apb reset", TOP_ID, ID_VALUE, 1'b0);
    wait_frames(1);
    if (sum_of(rx_jumps) != jumps) begin
      fail("receive words lost during an APB reset");
    end

    // Every rx_clk is held while the receive resets pulse in test mode and
    // core_clk stops. test_mode stays up until the synchronizers have clocked
    // the pulse out, or it would reach the lanes on return to functional mode.
    // The transmit buffers run dry, and the halted lines fill with slots while
    // the framer idles.
    apb_write(TOP_ALARM, 32'h1);
    for (int k = 0; k < LANES; k++) begin
      lane_write(k, LANE_ALARM, 16'h3FFF);
    end
    resync_transmit();
    framer_enable = 1'b0;
    test_mode = 1'b1;
    for (int k = 0; k < LANES; k++) begin
      line_ctrl[k].clock_hold = 1'b1;
    end
    core_clock_enable = 1'b0;
    wait_ns(10);
    rx_rst_n = '0;
    wait_ns(5);
    rx_rst_n = '1;
    wait_ns(15);
    core_clock_enable = 1'b1;
    for (int k = 0; k < LANES; k++) begin
      line_ctrl[k].clock_hold = 1'b0;
    end
    wait_ns(10);
    test_mode = 1'b0;
    wait_ns(90);
    if (line_tx_valid !== '0) begin
      fail($sformatf("line_tx_valid %b after the transmit buffers ran dry", line_tx_valid));
    end
    expect_read(TOP_ALARM, 32'h1, 32'h0, "ALARM align_lost after bypassed receive resets");
    expect_read(TOP_STATUS, 32'h0000_FF01, 32'h0000_FF01, "STATUS after bypassed receive resets");
    for (int k = 0; k < LANES; k++) begin
      expect_lane(k, LANE_ALARM, 16'h3200, 16'h2200, "ALARM tx_underflow and tx_loss of a halted line");
    end

    // Short transmit restarts, each cut by a core_clk stop one tx_clk cycle
    // later than the one before. The buffers then run dry at every phase of
    // the write pointer, and every lane must drop line_tx_valid in the same
    // cycle. The receive clocks are held so that no receive buffer overflows.
    fill_allowed = 1'b1;
    for (int offset = 0; offset < DRAIN_PHASES; offset++) begin
      tx_rst_n = 1'b0;
      wait_ns(10);
      tx_rst_n = 1'b1;
      wait (line_tx_valid[0] === 1'b1);
      repeat (offset) @(posedge tx_clk);

      for (int k = 0; k < LANES; k++) begin
        line_ctrl[k].clock_hold = 1'b1;
      end
      core_clock_enable = 1'b0;
      wait_ns(30);
      if (line_tx_valid !== '0) begin
        fail($sformatf("line_tx_valid %b with core_clk stopped, phase %0d", line_tx_valid, offset));
      end
      core_clock_enable = 1'b1;
      for (int k = 0; k < LANES; k++) begin
        line_ctrl[k].clock_hold = 1'b0;
      end
      wait_ns(20);
    end
    fill_allowed = 1'b0;

    // core reset alone, released early in a frame, with the framer back once
    // the reset has taken oduc_tx_ready low
    apb_write(TOP_GCC0_CTRL, 32'h0000_0101);
    wait (gen_index[0] == 0);
    core_rst_n = 1'b0;
    framer_enable = 1'b1;
    wait_ns(30);
    apb_access(1'b0, TOP_ID, 32'h0, 4'h0, rdata, error);
    if (!error) begin
      fail("APB access during core reset without PSLVERR");
    end
    wait_ns(100);
    core_rst_n = 1'b1;
    first_access_after("core reset", TOP_GCC0_CTRL, 32'h0, 1'b1);
    expect_read(TOP_GCC0_CTRL, 32'hFFFF_FFFF, 32'h0, "GCC0_CTRL after core reset");
    expect_read(TOP_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL after core reset");
    for (int k = 0; k < LANES; k++) begin
      expect_lane(k, RX_SM, 16'hFFFF, 16'h0000, "RX_SM after core reset, before the next frame");
    end
    wait_aligned(8, "alignment after core reset");
    wait_tx_strict(4, "transmit restart after core reset");
    set_expect_all(steady_expect());
    wait_frames(2);
    expect_read(TOP_ALARM, 32'h10, 32'h0, "ALARM apb_error after core reset refusals");
    for (int k = 0; k < LANES; k++) begin
      expect_rx_sm(k, 8'h90);
    end

    // The receive buffers discard words until both sides are active again,
    // which is after the core side has left reset
    for (int k = 0; k < LANES; k++) begin
      expect_lane(k, LANE_ALARM, 16'h1000, 16'h1000, "ALARM rx_loss after a core reset");
    end
  endtask

  // ==========================================================================
  // Run: line_silent
  // ==========================================================================

  task automatic test_line_silent();
    int          bdi_before [LANES];
    logic [15:0] level;

    // Lanes 0, 3, 5 and 6 drop valid and the others lose rx_clk, all at once.
    // LOF_FRAMES is 1, so LOF is raised within the silence.
    skew_rotation = 4;
    start_traffic();
    for (int k = 0; k < LANES; k++) begin
      lane_write(k, LOF_FRAMES, 16'd1);
      bdi_before[k] = bdi_heads[k];
    end
    set_expect_all(loose_expect());
    lane_read(5, RX_LEVEL, level);
    for (int k = 0; k < LANES; k++) begin
      if (k == 0 || k == 3 || k == 5 || k == 6) begin
        line_ctrl[k].silent = 1'b1;
      end else begin
        line_ctrl[k].clock_stop = 1'b1;
      end
    end
    wait_ns(300);
    for (int k = 0; k < LANES; k++) begin
      expect_lane(k, RX_STATUS, 16'h0009, 16'h0008, "RX_STATUS los set, in_frame clear");
    end
    expect_read(TOP_STATUS, 32'h0000_FF01, 32'h0, "STATUS no lane in frame, not aligned");

    // words arrived after the first read, none after the second
    lane_read(5, RX_LEVEL, level);
    if (level[7:0] !== 8'h00 || level[15:8] == 8'h00) begin
      fail($sformatf("lane 5 RX_LEVEL %h on a silent line, words before it", level));
    end
    expect_lane(5, RX_LEVEL, 16'hFFFF, 16'h0000, "RX_LEVEL read again on a silent line");
    wait_ns(500);
    for (int k = 0; k < LANES; k++) begin
      expect_lane(k, RX_STATUS, 16'h000F, 16'h000E, "RX_STATUS oof, lof and los");
    end

    // The framers keep their old word count until they miss FAS five times, so
    // finding frame again takes about seven frames. Lanes come back an eighth
    // of a frame apart (145 ns), so that the deskew never pairs the frame starts
    // of those old counts.
    for (int k = 0; k < LANES; k++) begin
      line_ctrl[k].silent = 1'b0;
      line_ctrl[k].clock_stop = 1'b0;
      wait_ns(145);
    end
    wait_aligned(12, "alignment after the silent lines");
    wait_frames(3);
    set_expect_all(steady_expect());
    for (int k = 0; k < LANES; k++) begin
      expect_lane(k, LANE_ALARM, 16'h0007, 16'h0007, "ALARM oof, lof and los");
      expect_lane(k, RX_STATUS, 16'h000F, 16'h0001, "RX_STATUS in frame again");
      if (bdi_heads[k] == bdi_before[k]) begin
        fail($sformatf("lane %0d sent no BDI while its line was silent", k));
      end
    end
    expect_read(TOP_ALARM, 32'h1, 32'h1, "ALARM align_lost");
    wait_frames(1);
  endtask

  // ==========================================================================
  // Run: mfas_takeover
  // ==========================================================================

  task automatic test_mfas_takeover();
    logic [15:0] value;
    int          frame;
    int          late_lanes [2];

    late_lanes = '{1, 6};
    framer_mfas_base = 8'hA7;
    skew_rotation = 5;
    rx_phases_common = 1'b1;
    start_traffic();

    // word 0 of the framer's frame has long been written, and the next is far off
    for (int k = 0; k < LANES; k++) begin
      wait_inside_framer_frame();
      frame = framer_frame;
      lane_read(k, TX_MFAS, value);
      if (value[7:0] !== 8'(framer_mfas_base + 8'(frame))) begin
        fail($sformatf("lane %0d TX_MFAS %h, framer at MFAS %h", k, value[7:0], 8'(framer_mfas_base + 8'(frame))));
      end
    end
    for (int k = 0; k < LANES; k++) begin
      expect_lane(k, LANE_ALARM, 16'h0800, 16'h0000, "ALARM tx_mfas_error before any jump");
    end

    // framer multiframe jump
    wait (framer_index == 400);
    framer_mfas_base = framer_mfas_base + 8'd9;
    wait_heads(0, 3);
    for (int k = 0; k < LANES; k++) begin
      expect_lane(k, LANE_ALARM, 16'h0800, 16'h0800, "ALARM tx_mfas_error after a jump");
    end

    // sof out of place, 12 words into a frame
    wait (framer_index == 4);
    framer_short_frame = 12;
    for (int k = 0; k < LANES; k++) begin
      tx_expect[k].iae = 2'(EXPECT_ANY);
    end
    wait (tx_realigns[0] > 0);
    wait_heads(0, 1);
    for (int k = 0; k < LANES; k++) begin
      tx_expect[k].iae = 2'(EXPECT_SET);
    end
    wait_heads(0, 3);
    for (int k = 0; k < LANES; k++) begin
      tx_expect[k].iae = 2'(EXPECT_ANY);
      if (tx_realigns[k] != 1) begin
        fail($sformatf("lane %0d realigned %0d times", k, tx_realigns[k]));
      end
      expect_lane(k, LANE_ALARM, 16'h0400, 16'h0400, "ALARM tx_sof_misplaced");
    end

    // the short frame left the engine no time for the bytes of the next
    foreach (late_lanes[i]) begin
      expect_lane(late_lanes[i], OH_STATUS, 16'h0008, 16'h0008, "OH_STATUS tx_late after a 12-word frame");
      lane_write(late_lanes[i], OH_ACK, 16'h0008);
      expect_lane(late_lanes[i], OH_STATUS, 16'h0008, 16'h0000, "OH_STATUS tx_late after OH_ACK");
    end
  endtask

  // ==========================================================================
  // Run: ais_lck
  // ==========================================================================

  task automatic test_ais_lck();
    tx_expect_t settled [LANES];
    logic [15:0] control [LANES];

    // every lane drops one rx_clk cycle in nine, at its own phase
    for (int k = 0; k < LANES; k++) begin
      line_ctrl[k].gap_every = 8'd9;
    end
    skew_rotation = 6;
    rx_phases_common = 1'b1;
    start_traffic();
    for (int k = 0; k < LANES; k++) begin
      control[k] = 16'h0000;
      settled[k] = steady_expect();
    end
    control[1] = 16'h0001;
    settled[1].subst = 2'(SUBST_AIS);
    control[2] = 16'h0002;
    settled[2].subst = 2'(SUBST_LCK);
    control[3] = 16'h0003;
    settled[3].subst = 2'(SUBST_AIS);
    control[4] = 16'h0004;
    settled[4].bdi = 2'(EXPECT_SET);
    control[5] = 16'h0008;
    settled[5].iae = 2'(EXPECT_SET);
    control[6] = 16'h0010;
    settled[6].bip_invert = 1'b1;

    // A command takes effect at some word of a frame, so the frames around it are
    // left open.
    for (int k = 0; k < LANES; k++) begin
      tx_expect[k].subst = 2'(SUBST_ANY);
      tx_expect[k].bip_check = k != 6;
      tx_expect[k].bdi = 2'(EXPECT_ANY);
      tx_expect[k].iae = 2'(EXPECT_ANY);
      lane_write(k, LANE_CTRL, control[k]);
    end
    wait_heads(0, 3);
    for (int k = 0; k < LANES; k++) begin
      tx_expect[k] = settled[k];
    end
    wait_heads(0, 4);

    for (int k = 0; k < LANES; k++) begin
      expect_lane(k, LANE_CTRL, 16'h001F, control[k], "LANE_CTRL");
      tx_expect[k].subst = 2'(SUBST_ANY);
      tx_expect[k].bip_check = k != 6;
      tx_expect[k].bdi = 2'(EXPECT_ANY);
      tx_expect[k].iae = 2'(EXPECT_ANY);
      lane_write(k, LANE_CTRL, 16'h0000);
    end
    wait_heads(0, 3);
    set_expect_all(steady_expect());
    wait_heads(0, 3);
  endtask

  // ==========================================================================
  // Run: bip_fas_errors
  // ==========================================================================

  // One BEI value in the next frame but one of every lane but lane 4
  task automatic send_bei(input logic [3:0] value);
    for (int k = 0; k < LANES; k++) begin
      if (k != 4) begin
        line_ctrl[k].bei_frame = 32'(gen_frame[k] + 2);
        line_ctrl[k].bei_once = value;
      end
    end
    for (int k = 0; k < LANES; k++) begin
      if (k != 4) begin
        wait (gen_frame[k] > int'(line_ctrl[k].bei_frame));
      end
    end
  endtask

  // ---------------------------------------------------------------- defect persistence
  // Frame j of the program carries BDI and IAE for j = 1 to 5 and BIAE for
  // j = 3 to 5, on every lane but lane 4, so dBDI and dIAE must show in frames
  // 5 to 9 and dBIAE in frames 5 to 7. The status bytes change while every
  // lane is in the middle of the frame before, and RX_STATUS is read while
  // every lane is still in the frame just received, so the skew between the
  // lanes moves no frame.
  localparam int PERSIST_LAST   = 10;
  localparam int PERSIST_SWITCH = FRAME_WORDS / 2;
  localparam int PERSIST_READ   = 150;

  function automatic bit lanes_reached(input int frame, input int index);
    for (int k = 0; k < LANES; k++) begin
      if (k != 4 && (gen_frame[k] < frame || (gen_frame[k] == frame && gen_index[k] < index))) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit lanes_within(input int frame);
    for (int k = 0; k < LANES; k++) begin
      if (k != 4 && gen_frame[k] != frame) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic check_defect_persistence();
    int         start;
    logic [3:0] bei_idle [LANES];

    for (int k = 0; k < LANES; k++) begin
      bei_idle[k] = line_ctrl[k].bei;
    end
    start = gen_frame[0] + 1;
    wait (gen_frame[0] >= start);

    fork
      begin : status_bytes
        for (int j = 1; j <= PERSIST_LAST; j++) begin
          while (!lanes_reached(start + j - 1, PERSIST_SWITCH)) @(posedge core_clk);
          if (!lanes_within(start + j - 1)) begin
            fail($sformatf("persistence frame %0d began on a lane before its status byte was set", j));
          end
          for (int k = 0; k < LANES; k++) begin
            if (k != 4) begin
              line_ctrl[k].bdi = j <= 5;
              line_ctrl[k].iae = j <= 5;
              line_ctrl[k].bei = (j >= 3 && j <= 5) ? BEI_BIAE : bei_idle[k];
            end
          end
        end
      end
      begin : status_reads
        for (int j = 0; j <= PERSIST_LAST; j++) begin
          logic [15:0] expected;
          expected = {9'h000, j >= 5 && j <= 7, j >= 5 && j <= 9, j >= 5 && j <= 9, 4'h1};
          while (!lanes_reached(start + j, PERSIST_READ)) @(posedge core_clk);
          for (int k = 0; k < LANES; k++) begin
            if (k != 4) begin
              expect_lane(k, RX_STATUS, 16'h0071, expected,
                          $sformatf("RX_STATUS defects in persistence frame %0d", j));
            end
          end
          if (!lanes_within(start + j)) begin
            fail($sformatf("persistence frame %0d ended on a lane before its reads", j));
          end
        end
      end
    join
  endtask

  // Lane 2 takes BIP-8 errors and lane 4 FAS errors. Every lane but lane 4
  // receives BEI values, then runs the persistence program.
  task automatic test_bip_fas_errors();
    int          first;
    int          bei_before;
    int          biae_before [LANES];

    // frame byte 0 at offsets 1 to 8, and the FAS errors of lane 4 (offset 5)
    // in the second 28 byte alone
    for (int k = 0; k < LANES; k++) begin
      line_ctrl[k].byte_shift = 4'(k + 1);
    end
    line_ctrl[4].fas_error_bytes = 6'b01_0000;
    skew_rotation = 7;
    rx_phases_common = 1'b1;
    start_traffic();
    for (int k = 0; k < LANES; k++) begin
      lane_write(k, LANE_ALARM, 16'hFFFF);
      tx_expect[k].bei = 2'(EXPECT_ANY);
      biae_before[k] = biae_heads[k];
    end
    lane_write(4, LOF_FRAMES, 16'd3);
    tx_expect[4].bdi = 2'(EXPECT_ANY);
    bei_before = tx_bei_sum[2];

    fork
      begin : bip_errors
        // three payload bits, then two bits of a BIP-8 byte
        line_ctrl[2].flip_frame = 32'(gen_frame[2] + 2);
        line_ctrl[2].flip_bits = 4'd3;
        line_ctrl[2].bip_mask_frame = 32'(gen_frame[2] + 6);
        line_ctrl[2].bip_mask = 8'h81;
        wait (gen_frame[2] > int'(line_ctrl[2].bip_mask_frame) + 3);
      end
      begin : far_end_errors_and_defects
        send_bei(4'd3);
        send_bei(4'd8);
        send_bei(4'd9);
        send_bei(BEI_BIAE);
        check_defect_persistence();
      end
      begin : fas_errors
        first = gen_frame[4] + 2;
        line_ctrl[4].fas_error_first = 32'(first);
        line_ctrl[4].fas_error_last = 32'(first);
        wait (gen_frame[4] > first + 2);
        expect_lane(4, RX_STATUS, 16'h0003, 16'h0001, "RX_STATUS after one bad FAS");
        first = gen_frame[4] + 2;
        line_ctrl[4].fas_error_first = 32'(first);
        line_ctrl[4].fas_error_last = 32'(first + 8);
        wait (gen_frame[4] == first + 8 && gen_index[4] == 600);
        expect_lane(4, RX_STATUS, 16'h000F, 16'h0006, "RX_STATUS oof and lof in a FAS burst");
        wait (gen_frame[4] == first + 11 && gen_index[4] == 200);
        expect_lane(4, RX_STATUS, 16'h0007, 16'h0005, "RX_STATUS in frame, lof held");
        wait (gen_frame[4] == first + 15);
        expect_lane(4, RX_STATUS, 16'h0007, 16'h0001, "RX_STATUS in frame, lof cleared");
      end
    join
    wait_aligned(8, "alignment after the FAS burst");
    wait_frames(2);

    expect_lane_counter(2, BIP_ERR_CNT, 5, 5, "BIP_ERR_CNT");
    if (tx_bei_sum[2] - bei_before != 5) begin
      fail($sformatf("lane 2 returned BEI %0d for 5 BIP-8 errors", tx_bei_sum[2] - bei_before));
    end
    expect_lane(2, LANE_ALARM, 16'h0040, 16'h0040, "ALARM bip_error");
    expect_lane_counter(3, BEI_CNT, 11, 11, "BEI_CNT");
    expect_lane_counter(3, BIAE_CNT, 4, 4, "BIAE_CNT");
    expect_lane_counter(3, BIP_ERR_CNT, 0, 0, "BIP_ERR_CNT");
    for (int k = 0; k < LANES; k++) begin
      if (k != 3 && k != 4) begin
        expect_lane(k, BEI_CNT, 16'hFFFF, 16'd11, "BEI_CNT low half");
        expect_lane(k, BIAE_CNT, 16'hFFFF, 16'd4, "BIAE_CNT low half");
      end
      if (k != 4) begin
        expect_lane(k, LANE_ALARM, 16'h0038, 16'h0038, "ALARM bdi, iae and biae");
        if (biae_heads[k] == biae_before[k]) begin
          fail($sformatf("lane %0d sent no BIAE while receiving IAE", k));
        end
      end
    end
    expect_lane_counter(4, OOF_CNT, 1, 1, "OOF_CNT");
    expect_lane(4, LANE_ALARM, 16'h0007, 16'h0003, "ALARM oof and lof, no los");
    if (bdi_heads[4] == 0) begin
      fail("lane 4 sent no BDI while out of frame");
    end

    for (int k = 0; k < LANES; k++) begin
      expect_rx_sm(k, 8'h00);
    end

    // the counters read above start again from 0
    expect_lane_counter(2, BIP_ERR_CNT, 0, 0, "BIP_ERR_CNT read again");
    expect_lane_counter(3, BEI_CNT, 0, 0, "BEI_CNT read again");
    expect_lane_counter(3, BIAE_CNT, 0, 0, "BIAE_CNT read again");
    expect_lane_counter(4, OOF_CNT, 0, 0, "OOF_CNT read again");

    // lane interrupt from the bip_error alarm of lane 2
    lane_write(2, LANE_IRQ_ENABLE, 16'hFFFF);
    expect_lane(2, LANE_IRQ_ENABLE, 16'hFFFF, 16'h3FFF, "IRQ_ENABLE");
    expect_read(TOP_LANE_IRQ, 32'hFFFF_FFFF, 32'h0000_0004, "LANE_IRQ with lane 2 enabled");
    if (irq !== 1'b1) begin
      fail("irq low with a lane interrupt");
    end
    lane_write(2, LANE_IRQ_ENABLE, 16'h0000);
    expect_read(TOP_LANE_IRQ, 32'hFFFF_FFFF, 32'h0, "LANE_IRQ with every lane disabled");
    if (irq !== 1'b0) begin
      fail("irq high with no interrupt enabled");
    end
  endtask

  // ==========================================================================
  // Run: trace_tim
  // ==========================================================================

  function automatic logic [31:0] trace_word(int lane, int half, int word, bit received, logic [7:0] change);
    logic [31:0] value;
    int          byte_index;
    for (int position = 0; position < 4; position++) begin
      byte_index = 32 * half + 4 * word + position;
      value[8 * position +: 8] = received ? rx_trace_byte(lane, byte_index) : tx_trace_byte(lane, byte_index);
      if (byte_index == 5) begin
        value[8 * position +: 8] ^= change;
      end
    end
    return value;
  endfunction

  function automatic logic [15:0] trace_address(int lane, int kind, int half, int word);
    return TRACE_BASE + 16'((8 * lane + 2 * kind + half) * 32 + 4 * word);
  endfunction

  task automatic write_trace(input int lane, input int kind, input bit received, input logic [7:0] change);
    for (int half = 0; half < 2; half++) begin
      for (int word = 0; word < 8; word++) begin
        apb_write(trace_address(lane, kind, half, word), trace_word(lane, half, word, received, change));
      end
    end
  endtask

  task automatic expect_trace(input int lane, input int kind, input string what);
    for (int half = 0; half < 2; half++) begin
      for (int word = 0; word < 8; word++) begin
        expect_read(trace_address(lane, kind, half, word), 32'hFFFF_FFFF, trace_word(lane, half, word, 1'b1, 8'h00),
                    $sformatf("lane %0d %s trace", lane, what));
      end
    end
  endtask

  task automatic test_trace_tim();
    int accept_frame;

    // Only lanes 0 and 1 run, and the transmit side stays in reset with tx_clk
    // stopped, because acceptance takes 196 frames. The receive MFAS reaches 0 at
    // frame 4, just after the lanes enter frame.
    rx_mfas_base = 8'(256 - 4);
    accept_frame = 4 + 3 * 64;
    rx_phases_common = 1'b1;
    lanes_running = 8'b0000_0011;
    hold_tx_reset = 1'b1;
    configure_clocks();
    release_resets();
    tx_clock_enable = 1'b0;

    write_trace(0, 1, 1'b1, 8'h00);
    write_trace(1, 1, 1'b1, 8'h3C);
    apb_write(TOP_CTRL, 32'h0000_0003);
    apb_write(TOP_ALARM, 32'hFFFF_FFFF);
    wait_ns(200);
    expect_read(TOP_STATUS, 32'h0000_0300, 32'h0000_0300, "STATUS lanes 0 and 1 in frame");

    // no acceptance after two multiframes
    wait (gen_frame[1] >= accept_frame - 40);
    expect_read(TOP_ALARM, 32'h00FF_FF00, 32'h0, "ALARM trace bits before the third multiframe");
    expect_read(TOP_STATUS, 32'h00FF_0000, 32'h0, "STATUS TIM before acceptance");
    expect_trace(1, 3, "candidate");

    wait (gen_frame[1] >= accept_frame + 1);
    expect_read(TOP_ALARM, 32'h00FF_FF00, 32'h0002_0300, "ALARM accepted and TIM raised");
    expect_read(TOP_STATUS, 32'h00FF_0000, 32'h0002_0000, "STATUS TIM of lane 1 only");
    expect_trace(0, 2, "accepted");
    expect_trace(1, 2, "accepted");
    expect_error(1'b1, trace_address(0, 2, 0, 0), 4'hF, "write to an accepted row");
    expect_error(1'b1, trace_address(0, 3, 1, 7), 4'hF, "write to a candidate row");

    write_trace(1, 1, 1'b1, 8'h00);
    wait_frames(1);
    expect_read(TOP_STATUS, 32'h00FF_0000, 32'h0, "STATUS TIM cleared by the expected trace");
    apb_write(TOP_CTRL, 32'h0000_0001);
    write_trace(1, 1, 1'b1, 8'h3C);
    wait_frames(1);
    expect_read(TOP_STATUS, 32'h00FF_0000, 32'h0, "STATUS TIM with tim_enable clear");
    expect_read(TOP_ALARM, 32'h00FF_0000, 32'h0002_0000, "ALARM TIM raised once");
  endtask

  // ==========================================================================
  // Run: gcc0_apb
  // ==========================================================================

  function automatic logic [15:0] ring_address(logic [15:0] base, int lane, int entry);
    return base + 16'(128 * lane + 4 * (entry / 2));
  endfunction

  task automatic read_entry(input logic [15:0] base, input int lane, input int entry, output logic [15:0] value);
    logic [31:0] rdata;
    apb_read(ring_address(base, lane, entry), rdata);
    value = (entry % 2 == 0) ? rdata[15:0] : rdata[31:16];
  endtask

  task automatic test_gcc0_apb();
    logic [31:0] count;
    logic [31:0] later;
    logic [15:0] entry_value;
    logic [31:0] rdata;
    int          frame;
    int          found;
    int          start_head;
    int          first_word;
    int          word_index;
    bit          error;

    rx_phases_common = 1'b1;
    start_traffic();

    // transmit trace bytes, whole rows for lanes 0 and 3, and for the other lanes
    // three words that the engine will not fetch before they are written
    write_trace(0, 0, 1'b0, 8'h00);
    write_trace(3, 0, 1'b0, 8'h00);
    first_word = ((int'(8'(framer_mfas_base + 8'(framer_frame))) + 7) / 4) % 16;
    for (int k = 0; k < LANES; k++) begin
      if (k != 0 && k != 3) begin
        for (int step = 0; step < 3; step++) begin
          word_index = (first_word + step) % 16;
          apb_write(trace_address(k, 0, word_index / 8, word_index % 8),
                    trace_word(k, word_index / 8, word_index % 8, 1'b0, 8'h00));
        end
      end
    end
    wait_heads(0, 3);
    for (int k = 0; k < LANES; k++) begin
      if (k == 0 || k == 3) begin
        tti_known[k] = '1;
      end else begin
        for (int step = 0; step < 3; step++) begin
          tti_known[k][4 * ((first_word + step) % 16) +: 4] = 4'hF;
        end
      end
    end

    // register reset values
    expect_read(TOP_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_read(TOP_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE");
    expect_read(TOP_GCC0_CTRL, 32'hFFFF_FFFF, 32'h0, "GCC0_CTRL");
    expect_lane(2, LANE_INFO, 16'hFFFF, {8'h01, 8'(EB_DEPTH)}, "LANE_INFO");
    expect_lane(2, LANE_CTRL, 16'hFFFF, 16'h0, "LANE_CTRL");
    expect_lane(2, LOF_FRAMES, 16'hFFFF, 16'd2580, "LOF_FRAMES");
    expect_lane(2, 10'h3F0, 16'hFFFF, 16'h0, "unmapped lane offset");

    // extract ring of lane 1
    apb_write(TOP_GCC0_CTRL, 32'h0000_04FF);
    apb_read(TOP_GCC0_RX_WR + 16'h10, count);
    wait_frames(3);
    apb_read(TOP_GCC0_RX_WR + 16'h10, later);
    if (7'(later - count) < 7'd2 || 7'(later - count) > 7'd4) begin
      fail($sformatf("GCC0_RX_WR of lane 1 moved from %0d to %0d in 3 frames", count, later));
    end
    read_entry(EXTRACT_BASE, 1, int'(count[5:0]), entry_value);
    found = -1;
    for (int back = 0; back < 12; back++) begin
      if (rx_gcc0(1, gen_frame[1] - back) == entry_value) begin
        found = gen_frame[1] - back;
      end
    end
    if (found < 0) begin
      fail($sformatf("extract entry %0d of lane 1 holds %h, no recent frame sent it", count[5:0], entry_value));
    end else begin
      for (int step = 1; step < int'(7'(later - count)); step++) begin
        read_entry(EXTRACT_BASE, 1, int'(6'(count + step)), entry_value);
        if (entry_value !== rx_gcc0(1, found + step)) begin
          fail($sformatf("extract entry %0d of lane 1 holds %h, expected %h", 6'(count + step), entry_value,
                         rx_gcc0(1, found + step)));
        end
      end
    end

    // extract ring full
    apb_read(TOP_GCC0_RX_WR + 16'h10, count);
    do begin
      apb_read(TOP_GCC0_RX_WR + 16'h10, later);
    end while (later == count);
    apb_write(TOP_GCC0_RX_RD + 16'h10, {25'h0, 7'(later - 64)});
    apb_write(TOP_ALARM, 32'h4);
    wait_frames(2);
    expect_read(TOP_GCC0_RX_WR + 16'h10, 32'h7F, later, "GCC0_RX_WR with the ring full");
    expect_read(TOP_ALARM, 32'h4, 32'h4, "ALARM gcc0_rx_overrun");
    apb_write(TOP_GCC0_RX_RD + 16'h10, later);
    wait_frames(2);
    apb_read(TOP_GCC0_RX_WR + 16'h10, count);
    if (count[6:0] == later[6:0]) begin
      fail("GCC0_RX_WR did not move after the ring was emptied");
    end

    // insert ring of lane 2
    tx_expect[2].gcc0 = 2'(GCC0_ANY);
    apb_read(TOP_GCC0_TX_RD + 16'h20, count);
    for (int step = 0; step < 4; step++) begin
      int entry;
      entry = int'(6'(count + step));
      apb_access(1'b1, ring_address(INSERT_BASE, 2, entry), {2{8'hC0 + 8'(step), 8'h30 + 8'(step)}},
                 entry % 2 == 0 ? 4'b0011 : 4'b1100, rdata, error);
      if (error) begin
        fail("insert memory write ended with PSLVERR");
      end
    end
    start_head = heads_seen[2];
    apb_write(TOP_GCC0_TX_WR + 16'h20, {25'h0, 7'(count + 4)});
    apb_write(TOP_ALARM, 32'h8);
    wait_heads(2, 3);
    expect_read(TOP_ALARM, 32'h8, 32'h0, "ALARM gcc0_tx_underrun while entries remain");
    wait_heads(2, 5);
    expect_read(TOP_GCC0_TX_RD + 16'h20, 32'h7F, {25'h0, 7'(count + 4)}, "GCC0_TX_RD after four frames");
    expect_read(TOP_ALARM, 32'h8, 32'h8, "ALARM gcc0_tx_underrun once empty");
    found = -1;
    for (int head = start_head + 1; head <= heads_seen[2] - 4; head++) begin
      if (gcc0_log[2][head % LOG_HEADS] == 16'hC030 && found < 0) begin
        found = head;
      end
    end
    if (found < 0) begin
      fail("lane 2 never sent the first insert entry");
    end else begin
      for (int step = 1; step < 5; step++) begin
        entry_value = step < 4 ? {8'hC0 + 8'(step), 8'h30 + 8'(step)} : 16'h0000;
        if (gcc0_log[2][(found + step) % LOG_HEADS] !== entry_value) begin
          fail($sformatf("lane 2 frame %0d after the first entry sent GCC0 %h, expected %h", step,
                         gcc0_log[2][(found + step) % LOG_HEADS], entry_value));
        end
      end
    end

    // APB errors and byte strobes
    apb_write(TOP_ALARM, 32'h10);
    expect_error(1'b0, 16'h0028, 4'h0, "read of unmapped top offset");
    expect_error(1'b1, 16'h0200, 4'hF, "write of unmapped top offset");
    expect_error(1'b0, 16'h1400, 4'h0, "read above the lane window");
    expect_error(1'b0, 16'hC000, 4'h0, "read of unmapped space");
    expect_error(1'b1, EXTRACT_BASE + 16'h0010, 4'hF, "write to the extract memory");
    expect_error(1'b1, lane_address(2, LANE_CTRL), 4'b0001, "lane write with partial strobes");
    expect_lane(2, LANE_CTRL, 16'hFFFF, 16'h0, "LANE_CTRL after a refused write");
    expect_read(TOP_ALARM, 32'h10, 32'h10, "ALARM apb_error");
    apb_write(TOP_IRQ_ENABLE, 32'h10);
    wait_ns(50);
    if (irq !== 1'b1) begin
      fail("irq low with ALARM.apb_error enabled");
    end
    apb_write(TOP_ALARM, 32'h10);
    wait_ns(50);
    if (irq !== 1'b0) begin
      fail("irq high after ALARM.apb_error was cleared");
    end
    apb_write(TOP_IRQ_ENABLE, 32'h0);

    apb_write(TOP_ID, 32'h1234_5678);
    expect_read(TOP_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    apb_write(TOP_GCC0_CTRL, 32'h0);
    apb_access(1'b1, TOP_GCC0_CTRL, 32'h0000_FFFF, 4'b0010, rdata, error);
    expect_read(TOP_GCC0_CTRL, 32'hFFFF_FFFF, 32'h0000_FF00, "GCC0_CTRL after a strobed write");
    apb_write(TOP_GCC0_CTRL, 32'h0);
    apb_write(INSERT_BASE + 16'h03F0, 32'h1122_3344);
    apb_access(1'b1, INSERT_BASE + 16'h03F0, 32'hAABB_CCDD, 4'b0100, rdata, error);
    expect_read(INSERT_BASE + 16'h03F0, 32'hFFFF_FFFF, 32'h11BB_3344, "insert word after a strobed write");
    write_trace(7, 0, 1'b0, 8'h00);
    expect_read(trace_address(7, 0, 1, 3), 32'hFFFF_FFFF, trace_word(7, 1, 3, 1'b0, 8'h00), "transmit trace row");

    // read-clear counter halves
    lane_read(0, RX_FRAME_CNT, rdata[15:0]);
    if (rdata[15:0] == 16'h0) begin
      fail("RX_FRAME_CNT of lane 0 is 0 with frames received");
    end
    lane_read(0, RX_FRAME_CNT + 10'h4, rdata[31:16]);
    if (rdata[31:16] != 16'h0) begin
      fail($sformatf("RX_FRAME_CNT high half %h", rdata[31:16]));
    end
    expect_lane_counter(0, RX_FRAME_CNT, 0, 1, "RX_FRAME_CNT right after a read");
    lane_counter(0, TX_FRAME_CNT, count);
    if (count == 0) begin
      fail("TX_FRAME_CNT of lane 0 is 0 with frames sent");
    end
    expect_lane_counter(0, TX_FRAME_CNT, 0, 1, "TX_FRAME_CNT right after a read");
  endtask


  // ==========================================================================
  // Reset barriers
  // ==========================================================================

  // After a reset has reached a lane, no word taken from its line before the
  // reset leaves the ODUCn port, and no framer word transferred before it
  // reaches the line. Each barrier is armed once the reset has had time to pass
  // its synchronizers and stop the port, and holds from the next cycle in which
  // the port shows it (a new alignment, or line_tx_valid low).
  localparam int RX_BARRIER_CORE_EDGES = 10;
  localparam int TX_READY_LOW_CYCLES   = 4;

  task automatic mark_rx_reset(input int lane, input int core_edges);
    longint start_ps;
    start_ps = longint'($time);
    fork
      begin
        wait_core(core_edges);
        rx_barrier_ps[lane] = start_ps;
        rx_barrier_arm[lane]++;
      end
    join_none
  endtask

  // No slot is granted before the lanes' transmit side leaves reset, so a word
  // transferred before that release, even one still on its way to the buffers
  // when the reset started, never reaches the line after it. The reset holds
  // oduc_tx_ready low for longer than traffic ever does, and the first transfer
  // after that run is the first one after the release.
  task automatic mark_tx_reset(input int core_edges);
    resync_transmit();
    fork
      begin
        int low_run;
        wait_core(core_edges);
        low_run = 0;
        while (low_run < TX_READY_LOW_CYCLES) begin
          @(posedge core_clk);
          low_run = oduc_tx_ready === 1'b1 ? 0 : low_run + 1;
        end
        do begin
          @(posedge core_clk);
        end while (!(oduc_tx_ready === 1'b1 && oduc_tx_valid === 1'b1 && reset_done));
        tx_barrier_ps = longint'($time) - 1;
        tx_barrier_arm++;
      end
    join_none
  endtask

  task automatic mark_core_reset();
    longint start_ps;
    start_ps = longint'($time);
    for (int k = 0; k < LANES; k++) begin
      mark_rx_reset(k, CORE_RESET_GRACE);
    end
    mark_tx_reset(CORE_RESET_GRACE);
    fork
      begin
        wait_core(CORE_RESET_GRACE + 1);
        oduc_barrier_ps = start_ps;
        oduc_barrier_arm++;
      end
    join_none
  endtask

  // ==========================================================================
  // Scenario: core_reset_stall
  // ==========================================================================

  localparam int CORE_RESET_VALID_CYCLES = 6;

  task automatic scenario_core_reset_stall();
    logic [31:0] rdata;
    bit          error;
    bit          in_reset;

    clear_rx_faults();
    apb_write(TOP_ALARM, 32'hFFFF_FFFF);
    rx_ready_mode = READY_RANDOM;
    rx_ready_percent = 80;
    wait_frames(1);

    // a word held at the port when the reset is asserted
    rx_stall_cycles = 30;
    wait_core(6);
    #(core_period_ps / 3);
    core_rst_n = 1'b0;
    mark_core_reset();
    in_reset = 1'b1;
    fork
      begin : valid_falls
        int edges;
        edges = 0;
        while (in_reset) begin
          @(posedge core_clk);
          edges++;
          if (edges > CORE_RESET_VALID_CYCLES && oduc_rx_valid !== 1'b0 && in_reset) begin
            fail($sformatf("oduc_rx_valid high %0d core cycles after core_rst_n fell", edges - 1));
          end
        end
      end
      begin : refused
        apb_access(1'b0, TOP_ID, 32'h0, 4'h0, rdata, error);
        if (!error) begin
          fail("APB access during core reset without PSLVERR");
        end
        wait_ns(20);

        // ready high from the last cycle of the reset through the first after it
        @(posedge core_clk);
        rx_ready_mode = READY_HIGH;
        rx_stall_cycles = 0;
        @(posedge core_clk);
        #1;
        core_rst_n = 1'b1;
        in_reset = 1'b0;
      end
    join

    fork
      begin : first_access
        apb_access(1'b1, TOP_IRQ_ENABLE, 32'h0000_001F, 4'hF, rdata, error);
        if (!error) begin
          fail("APB write in the first cycle after a core reset ended without PSLVERR");
        end
      end
      begin : first_cycle
        @(posedge core_clk);
        @(posedge core_clk);
        if (oduc_rx_ready !== 1'b1 || oduc_rx_valid !== 1'b0) begin
          fail($sformatf("first cycle after the core reset: oduc_rx_ready %b, oduc_rx_valid %b",
                         oduc_rx_ready, oduc_rx_valid));
        end
        rx_ready_mode = READY_RANDOM;
      end
    join

    expect_read(TOP_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after a refused write");
    wait_aligned(8, "alignment after the core reset");
    wait_tx_strict(4, "transmit restart after the core reset");
    set_expect_all(steady_expect());
    wait_frames(2);
    rx_ready_mode = READY_HIGH;
    wait_frames(1);
    expect_read(TOP_ALARM, 32'h10, 32'h0, "ALARM apb_error after core reset refusals");
    expect_read(TOP_STATUS, 32'h0000_FF01, 32'h0000_FF01, "STATUS aligned, all lanes in frame");
    check_rx_clean("the core reset under ready stalls");
  endtask

  // ==========================================================================
  // Clock edges ahead
  // ==========================================================================

  function automatic longint core_rise_after(input longint time_ps);
    return u_core_clock.rise_at_or_after(time_ps + 1);
  endfunction

  function automatic longint tx_rise_after(input longint time_ps);
    return u_tx_clock.rise_at_or_after(time_ps + 1);
  endfunction

  task automatic rx_retime(input int lane, input longint period_fs, input longint ppm, input longint rise_fs);
    case (lane)
      0: g_lane[0].u_lane.u_rx_clock.retime(period_fs, ppm, rise_fs);
      1: g_lane[1].u_lane.u_rx_clock.retime(period_fs, ppm, rise_fs);
      2: g_lane[2].u_lane.u_rx_clock.retime(period_fs, ppm, rise_fs);
      3: g_lane[3].u_lane.u_rx_clock.retime(period_fs, ppm, rise_fs);
      4: g_lane[4].u_lane.u_rx_clock.retime(period_fs, ppm, rise_fs);
      5: g_lane[5].u_lane.u_rx_clock.retime(period_fs, ppm, rise_fs);
      6: g_lane[6].u_lane.u_rx_clock.retime(period_fs, ppm, rise_fs);
      default: g_lane[7].u_lane.u_rx_clock.retime(period_fs, ppm, rise_fs);
    endcase
  endtask

  function automatic longint rx_rise_at_or_after(input int lane, input longint time_ps);
    case (lane)
      0: return g_lane[0].u_lane.u_rx_clock.rise_at_or_after(time_ps);
      1: return g_lane[1].u_lane.u_rx_clock.rise_at_or_after(time_ps);
      2: return g_lane[2].u_lane.u_rx_clock.rise_at_or_after(time_ps);
      3: return g_lane[3].u_lane.u_rx_clock.rise_at_or_after(time_ps);
      4: return g_lane[4].u_lane.u_rx_clock.rise_at_or_after(time_ps);
      5: return g_lane[5].u_lane.u_rx_clock.rise_at_or_after(time_ps);
      6: return g_lane[6].u_lane.u_rx_clock.rise_at_or_after(time_ps);
      default: return g_lane[7].u_lane.u_rx_clock.rise_at_or_after(time_ps);
    endcase
  endfunction

  // Rising edge that a retime made now replaces, the first after the next falling
  // edge. The level of the free clock says which edge comes next, also when one is
  // due in this time step and has not yet been taken.
  function automatic longint rx_retimed_rise(input int lane);
    logic high;
    case (lane)
      0: high = g_lane[0].u_lane.rx_clk_free;
      1: high = g_lane[1].u_lane.rx_clk_free;
      2: high = g_lane[2].u_lane.rx_clk_free;
      3: high = g_lane[3].u_lane.rx_clk_free;
      4: high = g_lane[4].u_lane.rx_clk_free;
      5: high = g_lane[5].u_lane.rx_clk_free;
      6: high = g_lane[6].u_lane.rx_clk_free;
      default: high = g_lane[7].u_lane.rx_clk_free;
    endcase
    if (high) begin
      return rx_rise_at_or_after(lane, longint'($time) + 1);
    end
    return rx_rise_at_or_after(lane, rx_rise_at_or_after(lane, longint'($time)) + 1);
  endfunction

  // The n-th rising edge after a time, counting the first as 1
  function automatic longint tx_rise_nth(input longint time_ps, input int count);
    longint edge_ps;
    edge_ps = time_ps;
    for (int n = 0; n < count; n++) begin
      edge_ps = tx_rise_after(edge_ps);
    end
    return edge_ps;
  endfunction

  task automatic wait_until(input longint time_ps);
    if (time_ps > longint'($time)) begin
      #(time_ps - longint'($time));
    end
  endtask

  // ==========================================================================
  // Scenarios: tx_buffer_reset and rx_buffer_reset
  // ==========================================================================

  // Releases of the reset synchronizers, as the specification gives them: the
  // logic of a domain leaves reset at the fourth edge after its port rises, and
  // a lane's core side RESET_STAGES edges later
  localparam int CORE_RELEASE_EDGES = 4 + RESET_STAGES;
  localparam int RX_RELEASE_EDGES   = 4;

  localparam int BUFFER_PHASES = 8;
  localparam int PULSE_PHASES  = 32;
  localparam int RESTART_WORDS = 48;

  // Write side released 1.25 to 1.5 ns before the read side
  localparam longint RELEASE_GAP_MIN_PS = 1_250;
  localparam longint RELEASE_GAP_MAX_PS = 1_500;

  // Receive write clock periods after a restart, the 4.0 ns of the
  // clock_restart run and one between it and the nominal period
  localparam longint RX_SLOW_PERIOD_FS    = 2_500_000;
  localparam longint RX_RESTART_PERIOD_FS = 4_000_000;

  // A core edge at least a given time ahead, with the next tx_clk edge in the
  // given fraction of a tx_clk period after it
  function automatic longint core_edge_at_phase(input longint after_ps, input int phase, input int phases);
    longint edge_ps;
    longint gap_ps;
    longint tx_period_ps;
    tx_period_ps = TX_PERIOD_FS / 1000;
    edge_ps = core_rise_after(after_ps);
    for (int n = 0; n < 400; n++) begin
      gap_ps = tx_rise_after(edge_ps) - edge_ps;
      if (gap_ps * phases >= tx_period_ps * phase && gap_ps * phases < tx_period_ps * (phase + 1)) begin
        return edge_ps;
      end
      edge_ps = core_rise_after(edge_ps);
    end
    return edge_ps;
  endfunction

  // A tx_clk edge at least a given time ahead, with the next core_clk edge in
  // the given fraction of a core period after it
  function automatic longint tx_edge_at_phase(input longint after_ps, input int phase, input int phases);
    longint edge_ps;
    longint gap_ps;
    edge_ps = tx_rise_after(after_ps);
    for (int n = 0; n < 400; n++) begin
      gap_ps = core_rise_after(edge_ps) - edge_ps;
      if (gap_ps * phases >= core_period_ps * phase && gap_ps * phases < core_period_ps * (phase + 1)) begin
        return edge_ps;
      end
      edge_ps = tx_rise_after(edge_ps);
    end
    return edge_ps;
  endfunction

  task automatic wait_line_restart(input string what);
    longint end_ps;
    int     words;
    end_ps = longint'($time);
    words = tx_words[1];
    wait (tx_words[1] >= words + RESTART_WORDS || longint'($time) > end_ps + 400_000);
    if (tx_words[1] < words + RESTART_WORDS) begin
      fail($sformatf("%s: line transmit did not restart", what));
    end
  endtask

  // Core reset released so that the lanes' core side, the write side of the
  // transmit buffers, leaves reset at the core edge release_ps. The core reset
  // holds the read side for a two-flop synchronizer and RESET_STAGES tx_clk
  // edges longer, so the shortest tx_rst_n pulse, just after the next tx_clk
  // edge, resets the read side again one cycle after that release.
  task automatic transmit_release_trial(input longint release_ps, input string what);
    longint core_rise_ps;
    longint tx_fall_ps;

    core_rise_ps = release_ps - longint'(CORE_RELEASE_EDGES - 1) * core_period_ps - core_period_ps / 4;
    tx_fall_ps = tx_rise_after(release_ps) + 100;

    wait_until(core_rise_ps - 30_000);
    core_rst_n = 1'b0;
    mark_core_reset();
    wait_until(core_rise_ps);
    core_rst_n = 1'b1;
    wait_until(tx_fall_ps);
    tx_rst_n = 1'b0;
    #200;
    tx_rst_n = 1'b1;
    first_access_after($sformatf("%s, core and transmit reset", what), lane_address(1, LANE_INFO),
                       {16'h0, 8'h01, 8'(EB_DEPTH)}, 1'b1);
    wait_line_restart(what);
  endtask

  // The shortest tx_rst_n pulse in mid-traffic, right after a tx_clk edge. The
  // framer leaves the last slots before the reset unused for a few cycles and
  // then takes them, so words from before the reset are still on their way to
  // the buffers as the read side restarts.
  task automatic transmit_pulse_trial(input longint edge_ps, input string what);
    longint idle_ps;
    idle_ps = core_rise_after(tx_rise_nth(edge_ps, 5)) - core_period_ps / 2;
    wait_until(edge_ps + 50);
    tx_rst_n = 1'b0;
    mark_tx_reset(0);
    #200;
    tx_rst_n = 1'b1;
    fork
      first_access_after($sformatf("%s, transmit reset", what), lane_address(1, LANE_INFO),
                         {16'h0, 8'h01, 8'(EB_DEPTH)}, 1'b0);
      begin
        wait_until(idle_ps);
        framer_gap_cycles = 3;
        framer_idle_mode = IDLE_GAP;
      end
    join
    wait_line_restart(what);
  endtask

  task automatic scenario_tx_buffer_reset();
    longint release_ps;

    clear_rx_faults();
    fill_allowed = 1'b1;
    tx_iae_open = 1'b1;

    // read side reset again just after the write side's release
    for (int phase = 0; phase < BUFFER_PHASES; phase++) begin
      release_ps = core_edge_at_phase(longint'($time) + 60_000, phase, BUFFER_PHASES);
      transmit_release_trial(release_ps, $sformatf("release phase %0d", phase));
    end

    // shortest read reset in mid-traffic
    for (int phase = 0; phase < PULSE_PHASES; phase++) begin
      transmit_pulse_trial(tx_edge_at_phase(longint'($time) + 20_000, phase, PULSE_PHASES),
                           $sformatf("transmit pulse phase %0d", phase));
    end

    framer_idle_mode = IDLE_NONE;
    wait_tx_strict(4, "transmit after the resets");
    fill_allowed = 1'b0;
    set_expect_all(steady_expect());
    for (int k = 0; k < LANES; k++) begin
      tx_expect[k].iae = 2'(EXPECT_ANY);
    end
    wait_heads(0, 1);
    check_tx_levels("after the transmit resets");
    for (int k = 0; k < LANES; k++) begin
      expect_lane(k, LANE_ALARM, 16'h0200, 16'h0000, "ALARM tx_underflow after the transmit resets");
    end
    check_rx_clean("the transmit buffer resets");
  endtask

  // Every lane's receive reset released so that its write side leaves reset
  // 1.25 to 1.5 ns before the lanes' core side, at a phase of its own, with the
  // shortest core_rst_n pulse. Each lane's rx_clk is placed while its line is
  // in reset.
  task automatic receive_release_trial(input int rotation);
    longint release_ps;
    longint write_ps [LANES];
    longint rx_period_ps;
    longint core_rise_ps;
    longint port_ps [LANES + 2];
    bit     done [LANES + 2];
    int     next;

    rx_period_ps = RX_PERIOD_FS / 1000;
    rx_rst_n = '0;
    for (int k = 0; k < LANES; k++) begin
      mark_rx_reset(k, RX_BARRIER_CORE_EDGES);
      tx_expect[k].bdi = 2'(EXPECT_ANY);
    end
    release_ps = core_rise_after(longint'($time) + 40_000);
    for (int k = 0; k < LANES; k++) begin
      write_ps[k] = release_ps - RELEASE_GAP_MIN_PS
                    - (RELEASE_GAP_MAX_PS - RELEASE_GAP_MIN_PS) * (2 * ((k + rotation) % BUFFER_PHASES) + 1)
                      / (2 * BUFFER_PHASES);
      rx_retime(k, RX_PERIOD_FS, rx_ppm, (write_ps[k] - 10 * rx_period_ps) * 1000);
    end
    core_rise_ps = release_ps - longint'(CORE_RELEASE_EDGES - 1) * core_period_ps - core_period_ps / 4;

    // rx_rst_n<k> rises half a period after the edge four before its release,
    // and the events are taken in time order
    for (int k = 0; k < LANES; k++) begin
      port_ps[k] = write_ps[k] - longint'(RX_RELEASE_EDGES) * rx_period_ps + rx_period_ps / 2;
      done[k] = 1'b0;
    end
    port_ps[LANES] = core_rise_ps - 300;
    port_ps[LANES + 1] = core_rise_ps;
    done[LANES] = 1'b0;
    done[LANES + 1] = 1'b0;
    for (int step = 0; step < LANES + 2; step++) begin
      next = -1;
      for (int event_index = 0; event_index < LANES + 2; event_index++) begin
        if (!done[event_index] && (next < 0 || port_ps[event_index] < port_ps[next])) begin
          next = event_index;
        end
      end
      done[next] = 1'b1;
      wait_until(port_ps[next]);
      if (next < LANES) begin
        rx_rst_n[next] = 1'b1;
      end else if (next == LANES) begin
        core_rst_n = 1'b0;
        mark_core_reset();
      end else begin
        core_rst_n = 1'b1;
      end
    end
    first_access_after($sformatf("receive release rotation %0d, receive and core reset", rotation),
                       lane_address(0, LANE_INFO), {16'h0, 8'h01, 8'(EB_DEPTH)}, 1'b1);
    $display("- receive release rotation %0d: lane 0 write side released %0d ps before its core side", rotation,
             release_ps - write_ps[0]);
    wait_aligned(8, $sformatf("alignment after receive release rotation %0d", rotation));
    wait_frames(1);
  endtask

  // A core reset of a few cycles in mid receive traffic, each at its own phase
  // to core_clk and to the lanes' rx_clk
  task automatic receive_core_pulses(input int count, input string what);
    for (int k = 0; k < LANES; k++) begin
      lane_write(k, LANE_ALARM, 16'h0100);
      tx_expect[k].bdi = 2'(EXPECT_ANY);
    end
    for (int n = 0; n < count; n++) begin
      @(posedge core_clk);
      #(core_period_ps * (n % BUFFER_PHASES) / BUFFER_PHASES + 1 + 151 * n);
      core_rst_n = 1'b0;
      mark_core_reset();
      #(3 * core_period_ps);
      core_rst_n = 1'b1;
      first_access_after($sformatf("%s %0d, core reset", what, n), TOP_ID, ID_VALUE, 1'b1);
      wait_ns(100 + 3 * n);
    end
    wait_ns(200);
    for (int k = 0; k < LANES; k++) begin
      expect_lane(k, LANE_ALARM, 16'h0100, 16'h0000, $sformatf("ALARM rx_overflow after %s", what));
    end
  endtask

  task automatic scenario_rx_buffer_reset();
    clear_rx_faults();

    // write side released just before a short read reset
    receive_release_trial(0);
    for (int k = 0; k < LANES; k++) begin
      expect_lane(k, LANE_ALARM, 16'h0100, 16'h0000, "ALARM rx_overflow after the receive releases");
    end

    // Short core resets in mid-traffic, at the line rate and with the write
    // clocks slow after a restart. The lanes' rx_clk share one phase again,
    // so that each reset meets all of them at the same phase.
    for (int k = 0; k < LANES; k++) begin
      rx_retime(k, RX_PERIOD_FS, rx_ppm, (longint'($time) + 2_000) * 1000);
    end
    receive_core_pulses(BUFFER_PHASES, "core pulse");
    for (int k = 0; k < LANES; k++) begin
      rx_retime(k, RX_RESTART_PERIOD_FS, 0, (longint'($time) + 2_000) * 1000);
    end
    wait_ns(300);
    receive_core_pulses(2 * BUFFER_PHASES, "core pulse, rx_clk at 4.0 ns");
    for (int k = 0; k < LANES; k++) begin
      rx_retime(k, RX_SLOW_PERIOD_FS, 0, (longint'($time) + 2_000) * 1000);
    end
    wait_ns(300);
    receive_core_pulses(2 * BUFFER_PHASES, "core pulse, rx_clk at 2.5 ns");
    for (int k = 0; k < LANES; k++) begin
      rx_retime(k, RX_PERIOD_FS, rx_ppm, (longint'($time) + 2_000) * 1000);
    end
    wait_aligned(8, "alignment after the core pulses");
    expect_read(TOP_STATUS, 32'h0000_FF01, 32'h0000_FF01, "STATUS aligned, all lanes in frame");
    check_rx_clean("the receive buffer resets");
  endtask

  // ==========================================================================
  // Scenario: clock_restart
  // ==========================================================================

  localparam longint RESTART_PERIOD_FS = 4_000_000;
  localparam int     RESTART_WORDS_MIN = 400;

  // A stopped or slow rx_clk<k> needs no recovery. A slow or stopped core_clk
  // lets the line overrun the receive buffers, which ALARM.rx_overflow flags,
  // and the recovery is a core reset once core_clk is back at its rate. The
  // words read from the stop until that reset are not checked.
  task automatic crossing_recovery(input string clock_name);
    if (clock_name != "core_clk") begin
      return;
    end

    // The framer idles while the alarms are read, because the line stays
    // stopped until the reset and the words would pile up
    framer_enable = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      expect_lane(k, LANE_ALARM, 16'h0100, 16'h0100, "ALARM rx_overflow after a slow core_clk");
    end
    core_rst_n = 1'b0;
    mark_core_reset();
    wait_core(CORE_RESET_GRACE + 2);
    oduc_check_on = 1'b1;
    framer_enable = 1'b1;
    wait_ns(20);
    core_rst_n = 1'b1;
    wait_aligned(8, "alignment after the core_clk recovery");
    wait_tx_strict(4, "transmit after the core_clk recovery");
  endtask

  // Every rx_clk stops, with its line, and comes back at 4.0 ns for a while
  // before the nominal period. All lanes stop together, so the skew stays
  // within the deskew window and the words around the stop reach the port.
  task automatic receive_clock_restart(input int stop_ns, input int slow_ns);
    for (int k = 0; k < LANES; k++) begin
      line_ctrl[k].clock_hold = 1'b1;
    end
    wait_ns(stop_ns);
    for (int k = 0; k < LANES; k++) begin
      rx_retime(k, RESTART_PERIOD_FS, 0, (longint'($time) + 1_000) * 1000);
    end
    wait_ns(5);
    for (int k = 0; k < LANES; k++) begin
      line_ctrl[k].clock_hold = 1'b0;
    end
    wait_ns(slow_ns);
    for (int k = 0; k < LANES; k++) begin
      rx_retime(k, RX_PERIOD_FS, rx_ppm, (longint'($time) + 1_000) * 1000);
    end
    crossing_recovery("rx_clk");
    wait_ns(300);
  endtask

  // core_clk stops and comes back at 4.0 ns for a while before the nominal
  // period. The transmit buffers run dry, which stops the line until the
  // recovery's core reset.
  task automatic core_clock_restart(input int stop_ns, input int slow_ns);
    longint nominal_fs;
    nominal_fs = longint'(period_ns * 1.0e6 + 0.5);
    oduc_check_on = 1'b0;
    core_clock_enable = 1'b0;
    wait_ns(stop_ns);
    u_core_clock.retime(RESTART_PERIOD_FS, 0, (longint'($time) + 1_000) * 1000);
    wait_ns(5);
    core_clock_enable = 1'b1;
    wait_ns(slow_ns);
    u_core_clock.retime(nominal_fs, 0, (longint'($time) + 1_000) * 1000);
    wait_ns(20);
    crossing_recovery("core_clk");
    wait_ns(300);
  endtask

  task automatic wait_rx_words(input int lane, input int count, input string what);
    int words;
    int limit;
    words = rx_words[lane];
    limit = gen_frame[0] + 4;
    wait (rx_words[lane] >= words + count || gen_frame[0] >= limit);
    if (rx_words[lane] < words + count) begin
      fail($sformatf("%s: lane %0d delivered %0d words at oduc_rx", what, lane, rx_words[lane] - words));
    end
  endtask

  task automatic scenario_clock_restart();
    int words;

    clear_rx_faults();
    fill_allowed = 1'b1;
    tx_iae_open = 1'b1;
    set_expect_all(loose_expect());

    // the write side of the receive buffers
    receive_clock_restart(20, 300);
    receive_clock_restart(200, 300);
    wait_rx_words(0, RESTART_WORDS_MIN, "after the rx_clk restarts");
    for (int k = 0; k < LANES; k++) begin
      expect_lane(k, LANE_ALARM, 16'h0100, 16'h0000, "ALARM rx_overflow after the rx_clk restarts");
    end

    // the write side of the transmit buffers, with all of core_clk
    words = tx_words[0];
    core_clock_restart(20, 300);
    core_clock_restart(200, 300);
    $display("FIGURE line_tx_words_across_core_clk_restarts %0d", tx_words[0] - words);
    wait_rx_words(1, RESTART_WORDS_MIN, "after the core_clk restarts");
    check_rx_clean("the core_clk recovery");
  endtask

  // ==========================================================================
  // Scenario: rx_ready_stall
  // ==========================================================================

  // Waits until the port has caught up after a stall, or for the next alignment
  // if the stall ended the last one
  task automatic settle_receive(input int cycles);
    int limit;
    wait_core(cycles);
    limit = core_cycle + 4 * FRAME_CYCLES_MAX;
    wait ((valid_low_run < START_GAP && rx_deficit < 1.0) || core_cycle >= limit);
    if (core_cycle >= limit) begin
      fail("receive port did not settle");
    end
  endtask

  localparam int FRAME_CYCLES_MAX = 1400;

  // Ready low for a number of cycles after full rate, which alignment must
  // survive up to the specification's 35 cycles
  task automatic isolated_stall(input int cycles, output bit lost);
    int starts;
    settle_receive(20);
    starts = align_starts;
    rx_stall_cycles = cycles;
    wait_core(cycles + 1);
    wait_core(3 * cycles + 40);
    if (align_starts == starts && valid_low_run >= START_GAP) begin
      wait (align_starts > starts || bench_errors > 50);
    end
    lost = align_starts != starts;
    if (lost && cycles <= 35) begin
      fail($sformatf("alignment ended after a stall of %0d cycles", cycles));
    end
  endtask

  task automatic ready_pattern(input int mode, input int cycles, input string what);
    int starts;
    settle_receive(20);
    starts = align_starts;
    rx_ready_mode = mode;
    wait_core(cycles);
    rx_ready_mode = READY_HIGH;
    wait_core(60);
    if (valid_low_run >= START_GAP) begin
      wait (align_starts > starts || bench_errors > 50);
    end
    $display("- %s for %0d cycles: %0d alignments", what, cycles, align_starts - starts);
  endtask

  // The port keeps the pace of the latest lane, so a retime delays it by that
  // lane's loss. Lanes at one position share the new phase, and the one with the
  // least loss had the latest old edge, which held the port back before.
  task automatic retime_loss_at_port(input longint rise_ps, input longint loss_ps [LANES]);
    int    position [LANES];
    int    latest;
    string losses;

    // line positions after the common edge
    wait_until(rise_ps + 1);
    for (int k = 0; k < LANES; k++) begin
      position[k] = gen_frame[k] * FRAME_WORDS + gen_index[k];
    end

    // latest lane
    latest = 0;
    for (int k = 1; k < LANES; k++) begin
      if (position[k] < position[latest] || (position[k] == position[latest] && loss_ps[k] < loss_ps[latest])) begin
        latest = k;
      end
    end

    // limiting lane's loss in words
    retime_loss_words = real'(loss_ps[latest]) * 1000.0 / real'(RX_PERIOD_FS) * (1.0 + real'(rx_ppm) / 1.0e6);
    retime_loss_position = position[latest];
    retime_loss_pending = 1'b1;

    // report
    losses = "";
    for (int k = 0; k < LANES; k++) begin
      losses = {losses, $sformatf(" %0d", loss_ps[k])};
    end
    $display("retime to one phase: line losses%s ps, lane %0d limits the port, deficit less %0.3f words",
             losses, latest, retime_loss_words);
  endtask

  task automatic scenario_rx_ready_stall();
    logic [31:0] count;
    int          starts;
    int          first_starts;
    int          first_lost;
    int          start_cycle;
    int          start_words;
    int          jumps;
    real         rate;
    bit          lost;
    longint      rise_ps;
    longint      loss_ps [LANES];

    // every rx_clk at one phase, and a fresh alignment for the first hold
    rise_ps = longint'($time) + 2_000;
    for (int k = 0; k < LANES; k++) begin
      loss_ps[k] = rise_ps - rx_retimed_rise(k);
      rx_retime(k, RX_PERIOD_FS, rx_ppm, rise_ps * 1000);
    end
    fork
      retime_loss_at_port(rise_ps, loss_ps);
    join_none
    clear_rx_faults();
    deficit_check = 1'b1;
    first_hold_offset = 0;
    settle_receive(20);
    align_end_allowed++;
    apb_write(TOP_CTRL, 32'h0000_0101);
    wait_aligned(4, "forced realignment");
    apb_read(TOP_ALIGN_CNT, count);
    apb_write(TOP_ALARM, 32'hFFFF_FFFF);
    first_starts = align_starts;

    // isolated stalls of 2 to 40 cycles
    first_lost = 0;
    for (int cycles = 2; cycles <= 40; cycles++) begin
      isolated_stall(cycles, lost);
      if (lost && first_lost == 0) begin
        first_lost = cycles;
      end
    end
    $display("FIGURE first_stall_ending_alignment %0d", first_lost);

    // continuous patterns, which exceed the deficit and end alignment
    ready_pattern(READY_TOGGLE, 300, "ready toggling");
    ready_pattern(READY_THIRD, 200, "ready every third cycle");
    rx_ready_percent = 50;
    ready_pattern(READY_RANDOM, 300, "ready random");

    // the first holds left, each in a fresh alignment
    while (first_holds_done < FIRST_HOLDS && bench_errors <= 50) begin
      settle_receive(20);
      align_end_allowed++;
      apb_write(TOP_CTRL, 32'h0000_0101);
      wait_aligned(4, "forced realignment");
    end

    // full rate keeps up with the line
    settle_receive(20);
    jumps = sum_of(rx_jumps);
    starts = align_starts;
    expect_read(TOP_ALARM, 32'h1, 32'h1, "ALARM align_lost after the stalls");
    apb_write(TOP_ALARM, 32'h1);
    start_cycle = core_cycle;
    start_words = rx_words[0];
    wait_frames(2);
    rate = 100.0 * real'(rx_words[0] - start_words) / real'(core_cycle - start_cycle);
    $display("FIGURE rx_words_pct_after_stalls %0.3f", rate);
    if (rate < 73.0 || sum_of(rx_jumps) != jumps || align_starts != starts) begin
      fail($sformatf("full rate after the stalls: %0.3f%%, %0d jumps, %0d alignments", rate,
                     sum_of(rx_jumps) - jumps, align_starts - starts));
    end
    expect_read(TOP_ALARM, 32'h1, 32'h0, "ALARM align_lost at full rate");
    apb_read(TOP_ALIGN_CNT, count);
    if (int'(count) != align_starts - first_starts) begin
      fail($sformatf("ALIGN_CNT %0d, the port saw %0d alignments", count, align_starts - first_starts));
    end
    for (int k = 0; k < LANES; k++) begin
      if (rx_jumps[k] > align_starts - 1) begin
        fail($sformatf("lane %0d skipped words %0d times in %0d alignments", k, rx_jumps[k], align_starts));
      end
    end
    if (first_holds_done < FIRST_HOLDS) begin
      fail($sformatf("only %0d of %0d first-word holds made", first_holds_done, FIRST_HOLDS));
    end
    check_rx_clean("the ready stalls");
  endtask

  // ==========================================================================
  // Register access around short resets
  // ==========================================================================

  // The lines stay silent and the transmit side stays in reset with tx_clk
  // stopped, so that only the register paths run
  task automatic start_quiet();
    lanes_running = '0;
    hold_tx_reset = 1'b1;
    configure_clocks();
    release_resets();
    tx_clock_enable = 1'b0;
  endtask

  // A core reset pulse that starts a given fraction of a core period after a
  // core edge
  task automatic core_pulse_at(input int phase, input int phases, input longint width_ps,
                               output longint rise_ps);
    @(posedge core_clk);
    #(core_period_ps * phase / phases + 37);
    core_rst_n = 1'b0;
    #(width_ps);
    core_rst_n = 1'b1;
    rise_ps = longint'($time);
  endtask

  // Accesses are served again from the later of two bounds after a core reset:
  // 10 core and 3 apb_clk cycles after core_rst_n rises, and 9 core and 7
  // apb_clk cycles after it falls. An access whose setup cycle ends at or before
  // the bound may still be refused.
  function automatic longint served_from_fs(input longint fall_ps, input longint rise_ps);
    longint core_fs;
    longint after_rise_fs;
    longint after_fall_fs;
    core_fs = longint'(period_ns * 1.0e6 + 0.5);
    after_rise_fs = rise_ps * 1000 + 10 * core_fs + 3 * APB_PERIOD_FS;
    after_fall_fs = fall_ps * 1000 + 9 * core_fs + 7 * APB_PERIOD_FS;
    return after_rise_fs > after_fall_fs ? after_rise_fs : after_fall_fs;
  endfunction

  // ==========================================================================
  // Run: apb_core_reset_replay
  // ==========================================================================

  localparam logic [15:0] REPLAY_VALUE   = 16'h004D;
  localparam logic [15:0] LOF_FRAMES_RESET = 16'd2580;
  localparam int          REPLAY_WAIT_NS = 500;

  // One write taken and ended, the bus idle, a core reset pulse and a read
  // with the bus idle again. With odd set, the write is an odd access since
  // the APB reset.
  task automatic replay_trial(input longint width_ps, input bit odd, input int phase, input string what);
    logic [31:0] rdata;
    longint      rise_ps;
    if ((apb_accesses % 2 == 0) != odd) begin
      apb_read(TOP_ID, rdata);
    end
    lane_write(2, LOF_FRAMES, REPLAY_VALUE);
    wait_ns(REPLAY_WAIT_NS);
    core_pulse_at(phase, 8, width_ps, rise_ps);
    wait_ns(REPLAY_WAIT_NS);
    expect_lane(2, LOF_FRAMES, 16'hFFFF, LOF_FRAMES_RESET, $sformatf("LOF_FRAMES after %s", what));
  endtask

  task automatic test_apb_core_reset_replay();
    longint widths [6];
    start_quiet();
    widths = '{110, 470, 1_333, 4_000, 10_500, 17_800};
    foreach (widths[n]) begin
      replay_trial(widths[n], 1'b1, n + 2, $sformatf("a %0d ps core reset, odd access count", widths[n]));
    end
    replay_trial(widths[0], 1'b0, 3, $sformatf("a %0d ps core reset, even access count", widths[0]));
    replay_trial(widths[2], 1'b0, 6, $sformatf("a %0d ps core reset, even access count", widths[2]));
  endtask

  // ==========================================================================
  // Run: apb_core_reset_access
  // ==========================================================================

  // Delays of 3 to 17 core cycles from the setup edge in quarter cycles, widths
  // of 8 to 16 in half cycles, an odd or even number of accesses before, and
  // apb_clk moved against core_clk in ninths of a core period
  localparam int ACCESS_WRITE_CASES = 45;
  localparam int ACCESS_READ_CASES  = 45;
  localparam int ACCESS_REFUSALS    = 8;
  localparam int ACCESS_PHASES      = 9;

  // Each apb_clk cycle in a case moves the later cases a quarter core period
  // against core_clk. The wait between the two reads of LANE_CTRL is 2 cycles
  // modulo 4, which keeps the phases that the cases were chosen at.
  localparam int ACCESS_LATER_NS    = 20;

  // Refused reads after the resets, and the least time from a refused read's
  // setup edge to its bound
  int     access_refused;
  longint access_margin_fs;

  // apb_clk is 11.25 core periods, so it meets core_clk at four phases only.
  // Its next low phase is stretched by a fraction of a core period to reach
  // the others.
  task automatic shift_apb_clock(input int phase);
    longint rise_ps;
    rise_ps = u_apb_clock.rise_at_or_after(longint'($time) + APB_PERIOD_FS / 1000);
    u_apb_clock.retime(APB_PERIOD_FS, 0, rise_ps * 1000 + longint'(phase) * core_period_ps * 1000 / ACCESS_PHASES);
    @(posedge apb_clk);
  endtask

  // An access with a core reset pulse that falls a while after its setup
  // edge, and reads of check_address back to back after it until one is
  // served. A read may be refused only if its setup cycle ends at or before
  // the bound of served_from_fs.
  task automatic reset_in_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                                 input logic [15:0] check_address, input int item, input string what,
                                 output bit error, output logic [31:0] rdata, output logic [31:0] check_data);
    longint delay_ps;
    longint width_ps;
    longint fall_ps;
    longint rise_ps;
    longint bound_fs;
    longint refused_ps [$];
    bit     check_error;

    delay_ps = longint'(12 + (23 * item) % 57) * core_period_ps / 4;
    width_ps = longint'(16 + (7 * item) % 17) * core_period_ps / 2;
    shift_apb_clock((4 * item) % ACCESS_PHASES);
    if (item % 2 == 1) begin
      apb_read(TOP_ID, rdata);
    end

    fork
      begin
        apb_access(write, address, wdata, 4'hF, rdata, error);
        refused_ps.delete();
        do begin
          apb_transfer(1'b0, check_address, 32'h0, 4'h0, 1'b1, check_data, check_error);
          if (check_error) begin
            refused_ps.push_back(apb_setup_ps);
          end
        end while (check_error && refused_ps.size() < ACCESS_REFUSALS);
      end
      begin
        wait (apb_psel === 1'b1 && apb_penable === 1'b0);
        @(posedge apb_clk);
        #(delay_ps);
        core_rst_n = 1'b0;
        fall_ps = longint'($time);
        #(width_ps);
        core_rst_n = 1'b1;
        rise_ps = longint'($time);
      end
    join

    // every refused read judged against the bound
    bound_fs = served_from_fs(fall_ps, rise_ps);
    foreach (refused_ps[n]) begin
      access_refused++;
      if (refused_ps[n] * 1000 > bound_fs) begin
        fail($sformatf("%s: read of %h set up %0d ps after the rise ended with PSLVERR, %0d ps past the bound%s",
                       what, check_address, refused_ps[n] - rise_ps, (refused_ps[n] * 1000 - bound_fs) / 1000,
                       $sformatf(" (reset at %0d ps, %0d ps wide)", delay_ps, width_ps)));
      end else if (bound_fs - refused_ps[n] * 1000 < access_margin_fs) begin
        access_margin_fs = bound_fs - refused_ps[n] * 1000;
      end
    end
    if (check_error) begin
      fail($sformatf("%s: %0d reads of %h after the core reset all ended with PSLVERR", what, refused_ps.size(),
                     check_address));
    end
  endtask

  task automatic test_apb_core_reset_access();
    logic [31:0] rdata;
    logic [31:0] check_data;
    bit          error;
    int          errors_seen;
    string       what;

    start_quiet();
    access_refused = 0;
    access_margin_fs = 64'h7FFF_FFFF_FFFF_FFFF;
    expect_lane(7, LANE_CTRL, 16'hFFFF, 16'h0000, "LANE_CTRL before the resets");

    // a write of lane 7 LANE_CTRL in flight
    errors_seen = 0;
    for (int item = 0; item < ACCESS_WRITE_CASES; item++) begin
      what = $sformatf("LANE_CTRL write, case %0d", item);
      reset_in_access(1'b1, lane_address(7, LANE_CTRL), 32'h0000_0010, lane_address(7, LANE_CTRL), item, what,
                      error, rdata, check_data);
      errors_seen += int'(error);
      if (check_data !== 32'h0) begin
        fail($sformatf("%s: LANE_CTRL reads %h right after the core reset", what, check_data));
      end
      wait_ns(ACCESS_LATER_NS);
      expect_lane(7, LANE_CTRL, 16'hFFFF, 16'h0000, $sformatf("%s: LANE_CTRL %0d ns later", what, ACCESS_LATER_NS));
    end
    $display("- LANE_CTRL writes: %0d of %0d ended with PSLVERR", errors_seen, ACCESS_WRITE_CASES);

    // a read of lane 7 RX_STATUS in flight, with the read of ID after it
    errors_seen = 0;
    for (int item = 0; item < ACCESS_READ_CASES; item++) begin
      what = $sformatf("RX_STATUS read, case %0d", item);
      reset_in_access(1'b0, lane_address(7, RX_STATUS), 32'h0, TOP_ID, item, what, error, rdata, check_data);
      errors_seen += int'(error);
      if (!error && rdata !== 32'h0000_0002) begin
        fail($sformatf("%s: read %h, RX_STATUS of a silent lane is 0002", what, rdata));
      end
      if (check_data !== ID_VALUE) begin
        fail($sformatf("%s: the next read of ID returned %h", what, check_data));
      end
    end
    $display("- RX_STATUS reads: %0d of %0d ended with PSLVERR", errors_seen, ACCESS_READ_CASES);
    if (access_refused > 0) begin
      $display("- reads after the resets: %0d refused, the latest set up %0d ps before its bound", access_refused,
               access_margin_fs / 1000);
    end
  endtask

  // ==========================================================================
  // Run: apb_short_reset
  // ==========================================================================

  localparam int     ABANDON_PHASES  = 4;
  localparam int     ABANDON_CYCLES  = 16;
  localparam longint APB_PULSE_PS    = 12;

  // An access that the master leaves in its wait cycle wait_cycle at an APB
  // reset pulse, counting the first access cycle as 1. The master drops psel
  // with the pulse and sets up a read of ID at the next edge. apb_pready is
  // read 1 ps into each cycle, which is the value the cycle's end edge sees.
  task automatic abandon_trial(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                               input int wait_cycle, input longint offset_ps, input string what,
                               output bit pulsed);
    bit error;
    int waited;

    @(posedge apb_clk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? wdata : 32'h0;
    apb_pstrb   = write ? 4'hF : 4'h0;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;

    // wait cycles before the pulse
    pulsed = 1'b0;
    for (int cycle = 1; cycle <= wait_cycle; cycle++) begin
      if (cycle > 1) begin
        @(posedge apb_clk);
        #1;
      end
      if (apb_pready === 1'b1) begin
        @(posedge apb_clk);
        #1;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        return;
      end
    end

    // pulse, access left, read of ID at the next edge
    #(offset_ps);
    apb_rst_n = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    #(APB_PULSE_PS);
    apb_rst_n = 1'b1;
    pulsed = 1'b1;

    @(posedge apb_clk);
    #1;
    if (apb_pready !== 1'b0) begin
      fail($sformatf("%s: apb_pready %b at the setup edge of the read of ID", what, apb_pready));
    end
    apb_psel    = 1'b1;
    apb_pwrite  = 1'b0;
    apb_paddr   = TOP_ID;
    apb_pwdata  = 32'h0;
    apb_pstrb   = 4'h0;
    @(posedge apb_clk);
    #1;
    if (apb_pready !== 1'b0) begin
      fail($sformatf("%s: apb_pready %b at the first access edge of the read of ID", what, apb_pready));
    end
    apb_penable = 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1 && waited < APB_TIMEOUT) begin
      @(posedge apb_clk);
      #1;
      waited++;
    end
    if (waited >= APB_TIMEOUT) begin
      fail($sformatf("%s: read of ID without pready", what));
    end else if (apb_prdata !== ID_VALUE || apb_pslverr !== 1'b0) begin
      fail($sformatf("%s: read of ID ended with %h, PSLVERR %b, %0d cycles after its setup", what, apb_prdata,
                     apb_pslverr, waited + 1));
    end
    @(posedge apb_clk);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Every wait cycle of the access in turn, at four phases of apb_clk to
  // core_clk, until the access ends before the pulse
  task automatic abandon_sweep(input bit write, input logic [15:0] address, input string kind);
    bit pulsed;
    int trials;
    trials = 0;
    for (int phase = 0; phase < ABANDON_PHASES; phase++) begin
      pulsed = 1'b1;
      for (int cycle = 1; cycle <= ABANDON_CYCLES && pulsed; cycle++) begin
        repeat (phase) @(posedge apb_clk);
        abandon_trial(write, address, 32'h0000_0010 * (cycle % 2), cycle,
                      1_500 + 1_700 * ((phase + cycle) % 5),
                      $sformatf("%s left in wait cycle %0d, phase %0d", kind, cycle, phase), pulsed);
        trials += int'(pulsed);
        wait_ns(40);
      end
      if (pulsed) begin
        fail($sformatf("%s: still waiting after %0d cycles", kind, ABANDON_CYCLES));
      end
    end
    $display("- %s: %0d APB reset pulses", kind, trials);
  endtask

  task automatic test_apb_short_reset();
    start_quiet();
    abandon_sweep(1'b1, TOP_IRQ_ENABLE, "IRQ_ENABLE write");
    abandon_sweep(1'b0, lane_address(1, BIP_ERR_CNT), "lane 1 BIP_ERR_CNT read");
    expect_read(TOP_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after the APB resets");
  endtask

  // ==========================================================================
  // Run: apb_reset_read_once
  // ==========================================================================

  // Three idle frames keep the lowest count allowed at 2, so a read that is
  // executed twice, which returns 0 or 1, always fails
  localparam int READ_ONCE_IDLE_FRAMES = 3;

  // An RX_FRAME_CNT read that the master sets up at an apb_clk edge and holds
  // until apb_pready, with the lane's frame count taken at its setup edge and
  // at the edge that ends it
  task automatic held_count_read(input int lane, output logic [31:0] rdata, output bit error,
                                 output int setup_frames, output int end_frames);
    int waited;

    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = lane_address(lane, RX_FRAME_CNT);
    apb_pwdata  = 32'h0;
    apb_pstrb   = 4'h0;
    apb_pprot   = 3'b010;

    @(posedge apb_clk);
    setup_frames = gen_frame[lane];
    #1;
    apb_penable = 1'b1;

    waited = 0;
    @(posedge apb_clk);
    while (apb_pready !== 1'b1 && waited < APB_TIMEOUT) begin
      waited++;
      @(posedge apb_clk);
    end
    end_frames = gen_frame[lane];
    if (waited >= APB_TIMEOUT) begin
      fail($sformatf("lane %0d RX_FRAME_CNT read: no pready after %0d cycles", lane, waited));
    end
    rdata = apb_prdata;
    error = apb_pslverr !== 1'b0;

    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // A read of the counter, an idle bus for a few frames, and a read set up so
  // that its setup cycle ends at edge setup_edge after apb_rst_n falls, the
  // fall coming fall_ps after the edge before. The counter is read and
  // cleared exactly once, so it returns the frames since the previous read.
  // The lane's receive latency is the same at both reads and frames come at a
  // fixed period, so it moves the count by one frame at most against the
  // frames that the line sent between the two reads.
  task automatic read_once_trial(input int lane, input int setup_edge, input longint fall_ps, input longint width_ps);
    logic [31:0] rdata;
    bit          error;
    int          before_setup;
    int          before_end;
    int          setup_frames;
    int          end_frames;
    int          low;
    int          high;
    string       what;

    what = $sformatf("lane %0d RX_FRAME_CNT set up at edge %0d after a %0d ps apb_rst_n falling %0d ps into the cycle",
                     lane, setup_edge, width_ps, fall_ps);

    // previous read and idle bus
    @(posedge apb_clk);
    held_count_read(lane, rdata, error, before_setup, before_end);
    wait (gen_frame[lane] >= before_end + READ_ONCE_IDLE_FRAMES);

    // reset pulse and the read held through it
    @(posedge apb_clk);
    fork
      begin
        #(fall_ps);
        apb_rst_n = 1'b0;
        #(width_ps);
        apb_rst_n = 1'b1;
      end
      begin
        if (setup_edge == 2) begin
          @(posedge apb_clk);
        end
        held_count_read(lane, rdata, error, setup_frames, end_frames);
      end
    join

    low = setup_frames - before_end - 1;
    high = end_frames - before_setup + 1;
    $display("- %s: %0d, %0d to %0d frames", what, rdata, low, high);
    if (error) begin
      fail($sformatf("%s: PSLVERR", what));
    end
    if (int'(rdata) < low || int'(rdata) > high) begin
      fail($sformatf("%s: read %0d, the line sent %0d to %0d frames since the previous read", what, rdata, low,
                     high));
    end
  endtask

  // Pulses under one cycle with the read set up at the first and the second
  // edge, then resets of four and five cycles, each on its own lane and at its
  // own phase
  task automatic test_apb_reset_read_once();
    start_traffic();
    read_once_trial(7, 2, 7_485, 79);
    read_once_trial(2, 1, 2_510, 79);
    read_once_trial(5, 1, 9_130, 3_000);
    read_once_trial(1, 2, 420, 9_200);
    read_once_trial(3, 1, 5_650, 12);
    read_once_trial(0, 2, 7_485, 36_830);
    read_once_trial(6, 1, 3_330, 36_830);
    read_once_trial(4, 1, 8_740, 52_400);
  endtask

  // ==========================================================================
  // Run: bip_short_frame
  // ==========================================================================

  // Core cycles between the last two frame starts taken at the transmit port,
  // whether a slot was pending in a framer idle cycle between them, and the
  // core cycles from the last frame start to each of the next two transfers
  int framer_sof_cycle;
  int framer_sof_gap;
  bit framer_sof_held;
  bit slot_held;
  int transfer_cycle;
  int sof_steps [2];
  int sof_steps_seen;

  always @(posedge core_clk) begin
    if (oduc_tx_ready === 1'b1 && reset_done) begin
      if (oduc_tx_valid === 1'b1) begin
        if (oduc_tx_sof === 1'b1) begin
          framer_sof_gap   <= core_cycle - framer_sof_cycle;
          framer_sof_cycle <= core_cycle;
          framer_sof_held  <= slot_held;
          slot_held        <= 1'b0;
          sof_steps_seen   <= 0;
        end else if (sof_steps_seen < 2) begin
          sof_steps[sof_steps_seen] <= core_cycle - transfer_cycle;
          sof_steps_seen <= sof_steps_seen + 1;
        end
        transfer_cycle <= core_cycle;
      end else begin
        slot_held <= 1'b1;
      end
    end
  end

  localparam int SHORT_FRAME_TRIES = 16;

  // Frames of 1 word, of 2 words and of 1 word with the framer idle before
  // the next frame start, each right after a whole frame. The lane checker
  // computes the BIP-8 of every frame from the words on the line, a short one
  // included, and compares byte 8 two frames on.
  //
  // A short frame counts only when its transfers and the next frame start
  // come in consecutive core cycles, and in the idle case when a slot waits
  // through the idle cycle. Slots follow tx_clk and drift against the frame
  // starts by a fraction of a core cycle per frame, so the short frame is sent
  // after a whole frame whose first transfers came that way, and again at a
  // later frame until one counts.
  task automatic test_bip_short_frame();
    int         words [3];
    bit         gap [3];
    int         heads [LANES];
    int         checks [LANES];
    int         realigns;
    int         shorts;
    int         frames;
    bit         due;
    bit         counted;
    string      what;
    string      held;

    // transmit only, the receive side out of frame and sending BDI
    lanes_running = '0;
    configure_clocks();
    framer_enable = 1'b1;
    release_resets();
    wait_tx_strict(4, "first transmit frame");
    set_expect_all(loose_expect());
    wait_heads(0, 1);
    set_expect_all(steady_expect());
    for (int k = 0; k < LANES; k++) begin
      tx_expect[k].bdi = 2'(EXPECT_ANY);
      tx_expect[k].iae = 2'(EXPECT_ANY);
      lane_write(k, LANE_ALARM, 16'hFFFF);
    end
    wait_heads(0, 2);
    for (int k = 0; k < LANES; k++) begin
      heads[k] = tx_heads[k];
      checks[k] = tx_bip_checks[k];
    end
    realigns = tx_realigns[0];

    words = '{1, 2, 1};
    gap = '{1'b0, 1'b0, 1'b1};
    shorts = 0;
    // The framer ends its count at every frame end, so the short frame is set
    // while its word 0 waits at the port
    foreach (words[n]) begin
      what = gap[n] ? ", the framer idle after word 0" : "";
      counted = 1'b0;
      frames = 0;
      while (!counted && frames < SHORT_FRAME_TRIES) begin
        wait_inside_framer_frame();
        due = sof_steps[0] == 1 && (words[n] == 1 || sof_steps[1] == 1);
        wait (framer_index == 0);
        frames++;
        if (due) begin
          framer_short_idle = gap[n];
          framer_short_frame = words[n];
          wait (framer_short_frame == 0);
          wait (framer_index >= 3);
          shorts++;
          counted = framer_sof_gap == words[n] + int'(gap[n]) && (!gap[n] || framer_sof_held);
          held = gap[n] && framer_sof_held ? ", a slot held in the idle cycle" : "";
          $display("- %0d-word frame%s, frame %0d of the search: frame starts %0d core cycles apart%s", words[n],
                   what, frames, framer_sof_gap, held);
        end
      end
      if (!counted) begin
        fail($sformatf("%0d-word frame%s: no frame start within %0d frames with its transfers in a row", words[n],
                       what, SHORT_FRAME_TRIES));
      end
    end
    framer_short_idle = 1'b0;
    wait_heads(0, 3);

    // every head after the first two was checked, those right after a short frame included
    for (int k = 0; k < LANES; k++) begin
      if (tx_bip_checks[k] - checks[k] != tx_heads[k] - heads[k]) begin
        fail($sformatf("lane %0d: BIP-8 checked in %0d of %0d frames", k, tx_bip_checks[k] - checks[k],
                       tx_heads[k] - heads[k]));
      end
    end
    if (tx_realigns[0] - realigns != shorts) begin
      fail($sformatf("%0d transmit realignments for %0d short frames", tx_realigns[0] - realigns, shorts));
    end
    for (int k = 0; k < LANES; k++) begin
      expect_lane(k, LANE_ALARM, 16'h0C00, 16'h0400, "ALARM tx_sof_misplaced set, tx_mfas_error clear");
    end
  endtask

  // ==========================================================================
  // Run: tx_alarm_short_reset
  // ==========================================================================

  localparam logic [15:0] ALARM_TX_UNDERFLOW = 16'h0200;
  localparam logic [15:0] ALARM_TX_LOSS      = 16'h2000;

  // Bits that a core reset in clean traffic has no cause to set: receive
  // defects and errors, receive overflow, transmit underflow and both
  // transmit framer alarms
  localparam logic [15:0] ALARM_NO_CAUSE = 16'h0FFF;

  bit irq_watch;
  bit irq_seen;

  always @(posedge apb_clk) begin
    if (irq_watch && irq !== 1'b0 && !irq_seen) begin
      fail($sformatf("irq %b with only IRQ_ENABLE.tx_underflow set in the lanes", irq));
      irq_seen = 1'b1;
    end
  end

  // A core reset restarts transmit as a transmit reset does, so no word taken
  // from the framer after it may be lost and tx_loss stays clear. rx_loss may
  // be set by receive words that arrived while the core side was in reset.
  task automatic test_tx_alarm_short_reset();
    longint      widths [3];
    longint      rise_ps;
    logic [15:0] value;

    rx_phases_common = 1'b1;
    start_traffic();
    widths = '{110, 1_333, 5 * core_period_ps};
    foreach (widths[n]) begin
      apb_write(TOP_ALARM, 32'hFFFF_FFFF);
      for (int k = 0; k < LANES; k++) begin
        lane_write(k, LANE_ALARM, 16'hFFFF);
      end
      resync_transmit();
      wait_inside_frame(0);
      core_pulse_at(3 + 2 * n, 8, widths[n], rise_ps);
      mark_core_reset();

      // the core reset clears IRQ_ENABLE
      wait_ns(100);
      for (int k = 0; k < LANES; k++) begin
        lane_write(k, LANE_IRQ_ENABLE, ALARM_TX_UNDERFLOW);
      end
      irq_seen = 1'b0;
      irq_watch = 1'b1;
      wait_frames(1);
      for (int k = 0; k < LANES; k++) begin
        lane_read(k, LANE_ALARM, value);
        $display("- %0d ps core reset: lane %0d ALARM %h", widths[n], k, value);
        if (value & ALARM_NO_CAUSE) begin
          fail($sformatf("lane %0d ALARM %h a frame after a %0d ps core reset, bits %h without a cause", k, value,
                         widths[n], value & ALARM_NO_CAUSE));
        end
        if (value & ALARM_TX_LOSS) begin
          fail($sformatf("lane %0d ALARM %h a frame after a %0d ps core reset: tx_loss, transmit words lost", k,
                         value, widths[n]));
        end
      end
      expect_read(TOP_LANE_IRQ, 32'hFFFF_FFFF, 32'h0, "LANE_IRQ with IRQ_ENABLE.tx_underflow set");

      // line output back, every lane in step
      wait_aligned(8, $sformatf("alignment after a %0d ps core reset", widths[n]));
      wait_tx_strict(4, $sformatf("transmit after a %0d ps core reset", widths[n]));
      set_expect_all(steady_expect());
      wait_frames(1);
      irq_watch = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        lane_write(k, LANE_IRQ_ENABLE, 16'h0000);
      end
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  longint watchdog_us;

  initial begin
    core_rst_n       = 1'b0;
    rx_phases_common = 1'b0;
    skew_rotation    = 0;
    hold_tx_reset    = 1'b0;
    tx_iae_open      = 1'b0;
    oduc_check_on    = 1'b1;
    rx_rst_n         = '0;
    tx_rst_n         = 1'b0;
    apb_rst_n        = 1'b0;
    scan_en          = 1'b0;
    test_mode        = 1'b0;
    scan_in          = '0;
    apb_psel         = 1'b0;
    apb_penable      = 1'b0;
    apb_pwrite       = 1'b0;
    apb_paddr        = '0;
    apb_pwdata       = '0;
    apb_pstrb        = '0;
    apb_pprot        = '0;
    rx_ready_plan    = 1'b1;
    rx_ready_mode    = READY_HIGH;
    rx_ready_percent = 100;
    rx_stall_cycles  = 0;
    valid_low_run    = START_GAP;
    align_starts     = 0;
    align_ends       = 0;
    in_alignment     = 1'b0;
    deficit_at_valid = 0.0;
    episode_active   = 1'b0;
    episode_cycle    = 0;
    first_hold_offset = -1;
    first_holds_done = 0;
    deficit_check    = 1'b0;
    irq_watch        = 1'b0;
    irq_seen         = 1'b0;
    framer_sof_cycle = 0;
    framer_sof_gap   = 0;
    framer_sof_held  = 1'b0;
    slot_held        = 1'b0;
    transfer_cycle   = 0;
    sof_steps        = '{0, 0};
    sof_steps_seen   = 2;
    align_end_allowed = 0;
    rx_deficit       = 0.0;
    rx_deficit_max   = 0.0;
    retime_loss_pending = 1'b0;
    port_position    = 0;
    core_reset_held  = 1'b0;
    oduc_barrier_ps  = -1;
    oduc_barrier_arm = 0;
    tx_barrier_ps    = -1;
    tx_barrier_arm   = 0;
    oduc_tx_valid    = 1'b0;
    oduc_tx_sof      = 1'b0;
    oduc_tx_data     = '0;
    core_clock_enable = 1'b1;
    tx_clock_enable  = 1'b1;
    framer_enable    = 1'b0;
    framer_idle_mode = IDLE_NONE;
    framer_gap_cycles = 0;
    framer_short_frame = 0;
    framer_short_idle = 1'b0;
    framer_frame     = 0;
    framer_index     = 0;
    framer_mfas_base = 8'h5A;
    framer_stale     = 1'b1;
    framer_idle_cycles = 0;
    core_cycle       = 0;
    rx_stall_mode    = 0;
    rx_mfas_base     = 8'h00;
    rx_sof_count     = 0;
    rx_stalled       = 1'b0;
    reset_done       = 1'b0;
    core_reset_edges = 0;
    tx_reset_edges   = 0;
    lanes_configured = 1'b0;
    lanes_running    = '1;
    fill_allowed     = 1'b0;
    resync_request   = 0;
    latency_clear    = 0;
    bench_errors     = 0;
    apb_accesses     = 0;
    for (int k = 0; k < LANES; k++) begin
      line_ctrl[k] = '0;
      line_ctrl[k].fas_error_first = 32'hFFFF_FFFF;
      line_ctrl[k].fas_error_last  = 32'hFFFF_FFFF;
      line_ctrl[k].fas_error_bytes = 6'h3F;
      line_ctrl[k].flip_frame      = 32'hFFFF_FFFF;
      line_ctrl[k].bip_mask_frame  = 32'hFFFF_FFFF;
      line_ctrl[k].bei_frame       = 32'hFFFF_FFFF;
      tx_expect[k] = loose_expect();
      tti_known[k] = '0;
      rx_barrier_ps[k] = -1;
      rx_barrier_arm[k] = 0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8889;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("rx_ppm=%d", rx_ppm)) begin
      rx_ppm = 20;
    end
    if (!$value$plusargs("tx_ppm=%d", tx_ppm)) begin
      tx_ppm = -20;
    end
    void'($urandom(seed));
    $display("run %s: core_clk %0.4f ns, EB_DEPTH %0d, TX_GRANT %0d, TX_START %0d, rx %0d ppm, tx %0d ppm",
             test_name, period_ns, EB_DEPTH, TX_GRANT, TX_START, rx_ppm, tx_ppm);

    check_vectors();

    case (test_name)
      "workload":        test_workload();
      "lane_reset_lead": begin
        test_lane_reset_lead();
        scenario_rx_ready_stall();
      end
      "bring_up": begin
        test_bring_up();
        scenario_rx_buffer_reset();
      end
      "tx_reset_phase": begin
        test_tx_reset_phase();
        scenario_tx_buffer_reset();
      end
      "tx_idle":         test_tx_idle();
      "reset_each": begin
        test_reset_each();
        scenario_core_reset_stall();
      end
      "line_silent": begin
        test_line_silent();
        scenario_clock_restart();
      end
      "mfas_takeover":   test_mfas_takeover();
      "ais_lck":         test_ais_lck();
      "bip_fas_errors":  test_bip_fas_errors();
      "trace_tim":       test_trace_tim();
      "gcc0_apb":        test_gcc0_apb();
      "apb_core_reset_replay": test_apb_core_reset_replay();
      "apb_core_reset_access": test_apb_core_reset_access();
      "apb_short_reset":       test_apb_short_reset();
      "apb_reset_read_once":   test_apb_reset_read_once();
      "bip_short_frame":       test_bip_short_frame();
      "tx_alarm_short_reset":  test_tx_alarm_short_reset();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Watchdog, well above every run's length
  initial begin
    #1;
    if (!$value$plusargs("watchdog_us=%d", watchdog_us)) begin
      watchdog_us = test_name == "trace_tim" ? 300 : 80;
    end
    #(watchdog_us * 1_000_000);
    fail($sformatf("watchdog: run %s still going after %0d us", test_name, watchdog_us));
    finish_run();
  end

endmodule
