// ============================================================================
// tx_dist.sv : ODUCn transmit input register, slots and fill words
// ============================================================================

module tx_dist
  import ohp_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_srst_n,
  input  logic                         scan_en,
  input  logic                         slot_event,

  // ODUCn transmit port
  input  logic [LANES*WORD_BITS-1:0]   oduc_tx_data,
  input  logic                         oduc_tx_valid,
  input  logic                         oduc_tx_sof,
  output logic                         oduc_tx_ready,

  // lane transmit ports (cycle 0)
  output logic [LANES*WORD_BITS-1:0]   lane_tx_data,
  output logic [LANES-1:0]             lane_tx_valid,
  output logic [LANES-1:0]             lane_tx_sof,

  output logic                         fill_event
);

  // Slots arrive at most two core cycles apart while tx_clk counts
  localparam int         MAX_PENDING   = 2;
  localparam logic [1:0] STALE_CYCLES  = 2'd3;

  // ==========================================================================
  // Slots
  // ==========================================================================

  logic [1:0] pending;
  logic [1:0] pending_next;
  logic [1:0] idle_cycles;
  logic       transfer;
  logic       fill;
  logic       stale;

  assign transfer = oduc_tx_valid & oduc_tx_ready;

  // A slot is filled only when a third would become pending, so a single idle
  // cycle of the framer costs no fill word
  assign fill = slot_event & (pending == 2'(MAX_PENDING)) & !transfer;

  // Slots stop during a transmit reset. Pending ones left from before would
  // put extra words into the restarted buffers, so they are dropped once no
  // slot has arrived for three cycles.
  assign stale = !slot_event & (idle_cycles >= STALE_CYCLES - 2'd1);

  always_comb begin
    pending_next = pending + 2'(slot_event) - 2'(transfer) - 2'(fill);
    if (stale) begin
      pending_next = '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      pending       <= '0;
      idle_cycles   <= '0;
      oduc_tx_ready <= 1'b0;
    end else begin
      pending       <= pending_next;
      oduc_tx_ready <= (pending_next != '0);
      if (slot_event) begin
        idle_cycles <= '0;
      end else if (idle_cycles != STALE_CYCLES) begin
        idle_cycles <= idle_cycles + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Input register (cycle 0)
  // ==========================================================================

  // oduc_tx_valid must reach only the slot counter and two flags per lane,
  // because the port leaves half the cycle. The slices load whenever a slot is
  // open, and a fill word is formed after them from the lane's fill flag.
  logic slot_open;

  assign slot_open = (pending != '0);

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      fill_event <= 1'b0;
    end else begin
      fill_event <= fill;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic                 slice_clk;
    logic [WORD_BITS-1:0] slice;
    logic                 slice_sof;
    logic                 fill_flag;

    // per-lane flags
    always_ff @(posedge core_clk) begin
      if (!core_srst_n) begin
        lane_tx_valid[lane] <= 1'b0;
        fill_flag           <= 1'b0;
      end else begin
        lane_tx_valid[lane] <= transfer | fill;
        fill_flag           <= fill;
      end
    end

    // data slice
    ohp_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (slot_open),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      slice     <= oduc_tx_data[WORD_BITS*lane +: WORD_BITS];
      slice_sof <= oduc_tx_sof;
    end

    assign lane_tx_data[WORD_BITS*lane +: WORD_BITS] = slice | {WORD_BITS{fill_flag}};
    assign lane_tx_sof[lane]                         = slice_sof & !fill_flag;
  end

endmodule
