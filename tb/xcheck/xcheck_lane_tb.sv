// ============================================================================
// xcheck_lane_tb.sv : unknown control outputs of ohp_lane after reset
// ============================================================================

`timescale 1ps/1fs

module xcheck_lane_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int LANE_CHAINS = 3;

  // Reset held for 128 core_clk cycles, then 64 to settle. The slowest
  // release inside the lane is the receive side, 4 rx_clk cycles behind its
  // port, and each crossing takes 2 more cycles to see the other side.
  localparam int RESET_CYCLES  = 128;
  localparam int SETTLE_CYCLES = 64;

  int check_cycles = 4096;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic core_clk;
  logic rx_clk;
  logic tx_clk;

  xcheck_clock #(.PERIOD_PS(888.9))                    u_core_clock (.clk(core_clk));
  xcheck_clock #(.PERIOD_PS(1216.0), .OFFSET_PS(37.0)) u_rx_clock   (.clk(rx_clk));
  xcheck_clock #(.PERIOD_PS(1216.1))                   u_tx_clock   (.clk(tx_clk));

  // ==========================================================================
  // Inputs
  // ==========================================================================

  // The lane's core and transmit resets are synchronous, as the top's reset
  // pipelines drive them, so each is released by a flop on its own clock
  logic core_release = 1'b0;
  logic tx_release   = 1'b0;
  logic core_srst_n  = 1'b0;
  logic tx_srst_n    = 1'b0;
  logic rx_rst_n     = 1'b0;

  always @(posedge core_clk) core_srst_n <= core_release;
  always @(posedge tx_clk)   tx_srst_n   <= tx_release;

  // Controls low, data buses unknown
  logic                   line_rx_valid = 1'b0;
  logic [127:0]           line_rx_data  = 'x;
  logic [127:0]           sys_tx_data   = 'x;
  logic                   sys_tx_valid  = 1'b0;
  logic                   sys_tx_sof    = 1'b0;
  logic                   reg_req       = 1'b0;
  logic                   reg_write     = 1'b0;
  logic [9:0]             reg_addr      = 'x;
  logic [15:0]            reg_wdata     = 'x;
  logic                   scan_en       = 1'b0;
  logic                   test_mode     = 1'b0;
  logic [LANE_CHAINS-1:0] scan_in       = 'x;

  // ==========================================================================
  // Outputs
  // ==========================================================================

  logic [127:0]           line_tx_data;
  logic                   line_tx_valid;
  logic [127:0]           sys_rx_data;
  logic                   sys_rx_valid;
  logic                   sys_rx_sof;
  logic                   sys_rx_inframe;
  logic                   reg_ack;
  logic [15:0]            reg_rdata;
  logic                   reg_irq;
  logic                   oh_req;
  logic [LANE_CHAINS-1:0] scan_out;

  // ==========================================================================
  // Device
  // ==========================================================================

  ohp_lane dut (
    .core_clk       (core_clk),
    .core_srst_n    (core_srst_n),
    .rx_clk         (rx_clk),
    .rx_rst_n       (rx_rst_n),
    .tx_clk         (tx_clk),
    .tx_srst_n      (tx_srst_n),
    .line_rx_data   (line_rx_data),
    .line_rx_valid  (line_rx_valid),
    .line_tx_data   (line_tx_data),
    .line_tx_valid  (line_tx_valid),
    .sys_rx_data    (sys_rx_data),
    .sys_rx_valid   (sys_rx_valid),
    .sys_rx_sof     (sys_rx_sof),
    .sys_rx_inframe (sys_rx_inframe),
    .sys_tx_data    (sys_tx_data),
    .sys_tx_valid   (sys_tx_valid),
    .sys_tx_sof     (sys_tx_sof),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_irq        (reg_irq),
    .oh_req         (oh_req),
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
    .WIDTH  (6),
    .DOMAIN ("core_clk"),
    .NAMES  ("sys_rx_valid sys_rx_sof sys_rx_inframe reg_ack reg_irq oh_req")
  ) u_core_watch (
    .clk     (core_clk),
    .enable  (checking),
    .signals ({oh_req, reg_irq, reg_ack, sys_rx_inframe, sys_rx_sof, sys_rx_valid})
  );

  xcheck_watch #(
    .WIDTH  (1),
    .DOMAIN ("tx_clk"),
    .NAMES  ("line_tx_valid")
  ) u_tx_watch (
    .clk     (tx_clk),
    .enable  (checking),
    .signals (line_tx_valid)
  );

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int failures;

    $timeformat(-12, 0, " ps", 0);
    void'($value$plusargs("check_cycles=%d", check_cycles));

    // Every reset asserted, then each released at its own random offset
    repeat (RESET_CYCLES) @(posedge core_clk);
    fork
      begin #($urandom_range(9000)); core_release = 1'b1; end
      begin #($urandom_range(9000)); tx_release   = 1'b1; end
      begin #($urandom_range(9000)); rx_rst_n     = 1'b1; end
    join

    repeat (SETTLE_CYCLES) @(posedge core_clk);
    $display("XCHECK checking from %0t for %0d core_clk cycles", $time, check_cycles);
    checking = 1'b1;
    repeat (check_cycles) @(posedge core_clk);
    checking = 1'b0;

    failures = u_core_watch.report() + u_tx_watch.report();
    if (failures != 0) begin
      $error("XCHECK FAIL: %0d unknown outputs", failures);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
