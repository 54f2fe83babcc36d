// ============================================================================
// xcheck_case_tb.sv : unknown-output check on a one-clock test case
// ============================================================================

`timescale 1ps/1fs

module xcheck_case_tb;

  localparam int RESET_CYCLES  = 16;
  localparam int SETTLE_CYCLES = 8;

  int check_cycles = 256;

  // ==========================================================================
  // Device
  // ==========================================================================

  logic       clk;
  logic       srst_n    = 1'b0;
  logic       in_valid  = 1'b0;
  logic [7:0] in_data   = 'x;
  logic       out_ready = 1'b0;
  logic       out_valid;
  logic [7:0] out_data;

  xcheck_clock #(.PERIOD_PS(888.9)) u_clock (.clk(clk));

  xcheck_case dut (
    .clk       (clk),
    .srst_n    (srst_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .out_ready (out_ready),
    .out_valid (out_valid),
    .out_data  (out_data)
  );

  // ==========================================================================
  // Watch and sequence
  // ==========================================================================

  logic checking = 1'b0;

  xcheck_watch #(
    .WIDTH  (1),
    .DOMAIN ("clk"),
    .NAMES  ("out_valid")
  ) u_watch (
    .clk     (clk),
    .enable  (checking),
    .signals (out_valid)
  );

  initial begin
    $timeformat(-12, 0, " ps", 0);
    void'($value$plusargs("check_cycles=%d", check_cycles));

    repeat (RESET_CYCLES) @(posedge clk);
    srst_n <= 1'b1;

    repeat (SETTLE_CYCLES) @(posedge clk);
    $display("XCHECK checking from %0t for %0d clk cycles", $time, check_cycles);
    checking = 1'b1;
    repeat (check_cycles) @(posedge clk);
    checking = 1'b0;

    if (u_watch.report() != 0) begin
      $error("XCHECK FAIL: unknown outputs");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
