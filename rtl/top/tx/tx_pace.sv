// ============================================================================
// tx_pace.sv : tx_clk count crossed into core_clk as slots
// ============================================================================

module tx_pace
  import ohp_pkg::*;
(
  input  logic tx_clk,
  input  logic tx_srst_n,
  input  logic tx_release,
  input  logic core_clk,
  input  logic core_srst_n,
  input  logic scan_en,
  input  logic test_mode,
  output logic slot_event
);

  localparam int COUNT_BITS = 4;

  function automatic logic [COUNT_BITS-1:0] to_gray(input logic [COUNT_BITS-1:0] count);
    return count ^ (count >> 1);
  endfunction

  function automatic logic [COUNT_BITS-1:0] from_gray(input logic [COUNT_BITS-1:0] gray);
    logic [COUNT_BITS-1:0] count;
    count[COUNT_BITS-1] = gray[COUNT_BITS-1];
    for (int i = COUNT_BITS - 2; i >= 0; i--) begin
      count[i] = count[i+1] ^ gray[i];
    end
    return count;
  endfunction

  // ==========================================================================
  // tx_clk count
  // ==========================================================================

  // The transmit tap already carries the core reset, synchronized once in the
  // top. A second synchronizer here could release the count one cycle apart
  // from the lanes' read counts, so only the tap holds it.
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic [COUNT_BITS-1:0] count_gray;
  logic                  count_clk;

  assign count_next = count + 1'b1;

  // The bank stops during a reset. tx_release comes from the reset pipeline
  // one stage ahead of the tap, so the gate opens one cycle before the tap
  // releases and that edge clears the count. An enable taken from the count
  // itself would have no value at power-up.
  ohp_clock_gate u_count_gate (
    .clk         (tx_clk),
    .enable      (tx_srst_n | tx_release),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  // count_gray is the source register of the Gray bus into core_clk
  always_ff @(posedge count_clk) begin
    if (!tx_srst_n) begin
      count      <= '0;
      count_gray <= '0;
    end else begin
      count      <= count_next;
      count_gray <= to_gray(count_next);
    end
  end

  // ==========================================================================
  // Crossing into core_clk
  // ==========================================================================

  // The core side holds its bank and its counts at zero until it has seen the
  // transmit tap released. After its own reset it also waits to see the tap
  // low, since every core reset reaches the tap and the count before that
  // belongs to the old transmit start.
  logic                  tx_released;
  logic                  tx_reset_seen;
  logic                  core_run_n;
  logic [COUNT_BITS-1:0] count_gray_seen;

  ohp_sync #(
    .RESET_VALUE (1'b1)
  ) u_release_sync (
    .clk      (core_clk),
    .srst_n   (core_srst_n),
    .async_in (tx_srst_n),
    .sync_out (tx_released)
  );

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      tx_reset_seen <= 1'b0;
    end else if (!tx_released) begin
      tx_reset_seen <= 1'b1;
    end
  end

  assign core_run_n = core_srst_n & tx_released & tx_reset_seen;

  ohp_gray_sync #(
    .WIDTH       (COUNT_BITS),
    .RESET_VALUE ('0)
  ) u_count_sync (
    .clk      (core_clk),
    .srst_n   (core_run_n),
    .gray_in  (count_gray),
    .gray_out (count_gray_seen)
  );

  // ==========================================================================
  // Slots
  // ==========================================================================

  // At most one slot a cycle. A count that arrives while another is still
  // owed waits for the next cycle.
  logic [COUNT_BITS-1:0] arrived;
  logic [COUNT_BITS-1:0] granted;
  logic                  owed;

  assign owed = (arrived != granted);

  always_ff @(posedge core_clk) begin
    if (!core_run_n) begin
      arrived    <= '0;
      granted    <= '0;
      slot_event <= 1'b0;
    end else begin
      arrived    <= from_gray(count_gray_seen);
      slot_event <= owed;
      if (owed) begin
        granted <= granted + 1'b1;
      end
    end
  end

  // Unused port
  logic unused_test_mode;
  assign unused_test_mode = test_mode;

endmodule
