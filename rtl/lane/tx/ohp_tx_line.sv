// ============================================================================
// ohp_tx_line.sv : transmit buffer read and line output register
// ============================================================================

module ohp_tx_line
  import ohp_pkg::*;
(
  input  logic                 tx_clk,
  input  logic                 tx_srst_n,
  input  logic                 core_clk,
  input  logic                 core_srst_n,
  input  logic                 scan_en,

  // transmit buffer read side
  input  logic                 read_ready,
  input  logic                 write_active,
  input  logic [WORD_BITS-1:0] read_data,
  input  logic                 read_overflow,
  output logic                 read_enable,

  // line transmit port
  output logic [WORD_BITS-1:0] line_tx_data,
  output logic                 line_tx_valid,

  // core_clk events
  output logic                 underflow_event,
  output logic                 overflow_event
);

  localparam int START_BITS = $clog2(TX_START);

  // ==========================================================================
  // Read start
  // ==========================================================================

  // The count runs in step with tx_pace, which has a tap of the same reset
  // pipeline. The first read takes place at the edge where it reaches TX_START.
  logic [START_BITS-1:0] start_count;
  logic                  reading;

  always_ff @(posedge tx_clk) begin
    if (!tx_srst_n) begin
      start_count <= '0;
      reading     <= 1'b0;
    end else if (!reading) begin
      start_count <= start_count + 1'b1;
      reading     <= (start_count == START_BITS'(TX_START - 2));
    end
  end

  // ==========================================================================
  // Read and underflow
  // ==========================================================================

  // An empty buffer at a read stops the line until the next transmit reset.
  // A write side seen inactive is a reset on its way here, not an underflow.
  logic halted;
  logic overflowed;

  assign read_enable = reading & !halted & read_ready;

  always_ff @(posedge tx_clk) begin
    if (!tx_srst_n) begin
      halted     <= 1'b0;
      overflowed <= 1'b0;
    end else begin
      halted     <= halted | (reading & write_active & !read_ready);
      overflowed <= overflowed | read_overflow;
    end
  end

  // ==========================================================================
  // Line output register
  // ==========================================================================

  logic line_clk;

  ohp_clock_gate u_line_gate (
    .clk         (tx_clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_tx_data <= read_data;
  end

  always_ff @(posedge tx_clk) begin
    if (!tx_srst_n) begin
      line_tx_valid <= 1'b0;
    end else begin
      line_tx_valid <= read_enable;
    end
  end

  // ==========================================================================
  // Events into core_clk
  // ==========================================================================

  // halted and overflowed are sticky until the transmit reset, so each crosses
  // as a level and its rising edge is the event. The core side starts from 1,
  // so a level still high from before a core reset is not reported again.
  logic halted_seen;
  logic halted_last;
  logic overflowed_seen;
  logic overflowed_last;

  ohp_sync #(
    .RESET_VALUE (1'b1)
  ) u_halted_sync (
    .clk      (core_clk),
    .srst_n   (core_srst_n),
    .async_in (halted),
    .sync_out (halted_seen)
  );

  ohp_sync #(
    .RESET_VALUE (1'b1)
  ) u_overflowed_sync (
    .clk      (core_clk),
    .srst_n   (core_srst_n),
    .async_in (overflowed),
    .sync_out (overflowed_seen)
  );

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      halted_last     <= 1'b1;
      overflowed_last <= 1'b1;
      underflow_event <= 1'b0;
      overflow_event  <= 1'b0;
    end else begin
      halted_last     <= halted_seen;
      overflowed_last <= overflowed_seen;
      underflow_event <= halted_seen & !halted_last;
      overflow_event  <= overflowed_seen & !overflowed_last;
    end
  end

endmodule
