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
  int          tx_realigns   [LANES];
  int          tx_bei_sum    [LANES];
  int          tx_heads      [LANES];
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
      .tx_realigns      (tx_realigns[k]),
      .tx_bei_sum       (tx_bei_sum[k]),
      .tx_heads         (tx_heads[k]),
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
    core_cycle <= core_cycle + 1;

    frame = framer_frame;
    index = framer_index;
    if (oduc_tx_valid && oduc_tx_ready && reset_done) begin
      index++;
      if (index == FRAME_WORDS || (framer_short_frame != 0 && index == framer_short_frame)) begin
        index = 0;
        frame++;
        framer_short_frame <= 0;
      end
    end

    idle = !framer_enable;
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

  int rx_stall_mode;

  always @(posedge core_clk) begin
    if (rx_stall_mode != 0) begin
      oduc_rx_ready <= (core_cycle % 300) >= 10;
    end else begin
      oduc_rx_ready <= 1'b1;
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

  // A stalled receive word holds, and every lane carries word 0 of one frame with sof
  always @(posedge core_clk) begin
    if (rx_stalled && reset_done && (oduc_rx_valid !== 1'b1 || oduc_rx_sof !== stalled_rx_sof
                       || oduc_rx_data !== stalled_rx_data)) begin
      fail("oduc_rx word changed while oduc_rx_ready was low");
    end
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

  // Signals change 1 ps after the apb_clk edge, so no simulator sees them at the
  // edge that launches them.
  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            input logic [3:0] strobe, output logic [31:0] rdata, output bit error);
    int    waited;
    string kind;
    if (write) begin
      kind = "write";
    end else begin
      kind = "read";
    end

    @(posedge apb_clk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? wdata : 32'h0;
    apb_pstrb   = write ? strobe : 4'h0;
    apb_pprot   = 3'b010;

    @(posedge apb_clk);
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

  function automatic tx_expect_t loose_expect();
    tx_expect_t value;
    value = steady_expect();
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
    for (int k = 0; k < LANES; k++) begin
      wait ((gen_frame[k] - frame[k]) * FRAME_WORDS + gen_index[k] - index[k] >= FRAME_WORDS);
      expect_lane(k, RX_STATUS, 16'h00FF, 16'h0001, "RX_STATUS one frame later");
    end

    for (int k = 0; k < LANES; k++) begin
      expect_rx_sm(k, 8'h00);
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

  // Lane 2 takes BIP-8 errors and lane 4 FAS errors. Every lane but lane 4
  // receives BEI values, BDI and IAE.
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
      begin : far_end_errors
        send_bei(4'd3);
        send_bei(4'd8);
        send_bei(4'd9);
        send_bei(BEI_BIAE);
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
      begin : defects
        for (int k = 0; k < LANES; k++) begin
          line_ctrl[k].bdi = k != 4;
          line_ctrl[k].iae = k != 4;
        end
        wait_frames(7);
        for (int k = 0; k < LANES; k++) begin
          if (k != 4) begin
            expect_lane(k, RX_STATUS, 16'h0030, 16'h0030, "RX_STATUS dBDI and dIAE");
          end
          line_ctrl[k].bdi = 1'b0;
          line_ctrl[k].iae = 1'b0;
        end
        wait_frames(7);
        for (int k = 0; k < LANES; k++) begin
          if (k != 4) begin
            expect_lane(k, RX_STATUS, 16'h0030, 16'h0000, "RX_STATUS dBDI and dIAE cleared");
          end
        end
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
    expect_lane_counter(3, BIAE_CNT, 1, 1, "BIAE_CNT");
    expect_lane_counter(3, BIP_ERR_CNT, 0, 0, "BIP_ERR_CNT");
    for (int k = 0; k < LANES; k++) begin
      if (k != 3 && k != 4) begin
        expect_lane(k, BEI_CNT, 16'hFFFF, 16'd11, "BEI_CNT low half");
        expect_lane(k, BIAE_CNT, 16'hFFFF, 16'd1, "BIAE_CNT low half");
      end
      if (k != 4) begin
        expect_lane(k, LANE_ALARM, 16'h0018, 16'h0018, "ALARM bdi and iae");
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
  // Main
  // ==========================================================================

  longint watchdog_us;

  initial begin
    core_rst_n       = 1'b0;
    rx_phases_common = 1'b0;
    skew_rotation    = 0;
    hold_tx_reset    = 1'b0;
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
    oduc_rx_ready    = 1'b1;
    oduc_tx_valid    = 1'b0;
    oduc_tx_sof      = 1'b0;
    oduc_tx_data     = '0;
    core_clock_enable = 1'b1;
    tx_clock_enable  = 1'b1;
    framer_enable    = 1'b0;
    framer_idle_mode = IDLE_NONE;
    framer_gap_cycles = 0;
    framer_short_frame = 0;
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
      "lane_reset_lead": test_lane_reset_lead();
      "bring_up":        test_bring_up();
      "tx_reset_phase":  test_tx_reset_phase();
      "tx_idle":         test_tx_idle();
      "reset_each":      test_reset_each();
      "line_silent":     test_line_silent();
      "mfas_takeover":   test_mfas_takeover();
      "ais_lck":         test_ais_lck();
      "bip_fas_errors":  test_bip_fas_errors();
      "trace_tim":       test_trace_tim();
      "gcc0_apb":        test_gcc0_apb();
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
