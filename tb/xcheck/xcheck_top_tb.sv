// ============================================================================
// xcheck_top_tb.sv : unknown control outputs of hochtor_ohp after reset
// ============================================================================

`timescale 1ps/1fs

module xcheck_top_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int LANES       = 8;
  localparam int SCAN_CHAINS = 27;

  // Reset held for 16 apb_clk cycles, then 8 apb_clk cycles to settle. The
  // slowest release is the APB side, 4 apb_clk cycles behind its port and 2
  // more for the core reset state to cross.
  localparam realtime APB_PERIOD_PS = 10000.0;
  localparam int      RESET_CYCLES  = 16;
  localparam int      SETTLE_CYCLES = 8;

  int check_cycles = 4096;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic             core_clk;
  logic [LANES-1:0] rx_clk;
  logic             tx_clk;
  logic             apb_clk;

  xcheck_clock #(.PERIOD_PS(888.9))          u_core_clock (.clk(core_clk));
  xcheck_clock #(.PERIOD_PS(1216.1))         u_tx_clock   (.clk(tx_clk));
  xcheck_clock #(.PERIOD_PS(APB_PERIOD_PS))  u_apb_clock  (.clk(apb_clk));

  // Receive clocks at one period and staggered phases
  for (genvar lane = 0; lane < LANES; lane++) begin : g_rx_clock
    xcheck_clock #(.PERIOD_PS(1216.0), .OFFSET_PS(37.0 * lane)) u_rx_clock (.clk(rx_clk[lane]));
  end

  // ==========================================================================
  // Inputs
  // ==========================================================================

  logic                   core_rst_n  = 1'b0;
  logic [LANES-1:0]       rx_rst_n    = '0;
  logic                   tx_rst_n    = 1'b0;
  logic                   apb_rst_n   = 1'b0;

  // Controls low, data buses unknown
  logic [LANES-1:0]       line_rx_valid = '0;
  logic [127:0]           line_rx_data [LANES];
  logic                   oduc_rx_ready = 1'b0;
  logic [1023:0]          oduc_tx_data  = 'x;
  logic                   oduc_tx_valid = 1'b0;
  logic                   oduc_tx_sof   = 1'b0;
  logic                   apb_psel      = 1'b0;
  logic                   apb_penable   = 1'b0;
  logic                   apb_pwrite    = 1'b0;
  logic [15:0]            apb_paddr     = 'x;
  logic [31:0]            apb_pwdata    = 'x;
  logic [3:0]             apb_pstrb     = 'x;
  logic [2:0]             apb_pprot     = 'x;
  logic                   scan_en       = 1'b0;
  logic                   test_mode     = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in       = 'x;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      line_rx_data[lane] = 'x;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  logic [127:0]           line_tx_data [LANES];
  logic [LANES-1:0]       line_tx_valid;
  logic [1023:0]          oduc_rx_data;
  logic                   oduc_rx_valid;
  logic                   oduc_rx_sof;
  logic                   oduc_tx_ready;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic                   irq;
  logic [SCAN_CHAINS-1:0] scan_out;

  // ==========================================================================
  // Device
  // ==========================================================================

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
  // Watches
  // ==========================================================================

  logic checking = 1'b0;

  xcheck_watch #(
    .WIDTH  (3),
    .DOMAIN ("core_clk"),
    .NAMES  ("oduc_rx_valid oduc_rx_sof oduc_tx_ready")
  ) u_core_watch (
    .clk     (core_clk),
    .enable  (checking),
    .signals ({oduc_tx_ready, oduc_rx_sof, oduc_rx_valid})
  );

  xcheck_watch #(
    .WIDTH  (LANES),
    .DOMAIN ("tx_clk"),
    .NAMES  ({"line_tx0_valid line_tx1_valid line_tx2_valid line_tx3_valid ",
              "line_tx4_valid line_tx5_valid line_tx6_valid line_tx7_valid"})
  ) u_tx_watch (
    .clk     (tx_clk),
    .enable  (checking),
    .signals (line_tx_valid)
  );

  xcheck_watch #(
    .WIDTH  (3),
    .DOMAIN ("apb_clk"),
    .NAMES  ("apb_pready apb_pslverr irq")
  ) u_apb_watch (
    .clk     (apb_clk),
    .enable  (checking),
    .signals ({irq, apb_pslverr, apb_pready})
  );

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int failures;

    $timeformat(-12, 0, " ps", 0);
    void'($value$plusargs("check_cycles=%d", check_cycles));

    // Every reset asserted, then each released at its own random offset
    repeat (RESET_CYCLES) @(posedge apb_clk);
    fork
      begin #($urandom_range(9000)); core_rst_n = 1'b1; end
      begin #($urandom_range(9000)); tx_rst_n   = 1'b1; end
      begin #($urandom_range(9000)); apb_rst_n  = 1'b1; end
    join_none
    for (int lane = 0; lane < LANES; lane++) begin
      automatic int index = lane;
      fork
        begin #($urandom_range(9000)); rx_rst_n[index] = 1'b1; end
      join_none
    end
    wait fork;

    repeat (SETTLE_CYCLES) @(posedge apb_clk);
    $display("XCHECK checking from %0t for %0d core_clk cycles", $time, check_cycles);
    checking = 1'b1;
    repeat (check_cycles) @(posedge core_clk);
    checking = 1'b0;

    failures = u_core_watch.report() + u_tx_watch.report() + u_apb_watch.report();
    if (failures != 0) begin
      $error("XCHECK FAIL: %0d unknown outputs", failures);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
