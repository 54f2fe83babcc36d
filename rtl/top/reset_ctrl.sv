// ============================================================================
// reset_ctrl.sv : top reset synchronizers and lane reset pipelines
// ============================================================================

module reset_ctrl
  import ohp_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             tx_clk,
  input  logic             tx_rst_n,
  input  logic             apb_clk,
  input  logic             apb_rst_n,
  input  logic             test_mode,

  output logic [LANES-1:0] lane_core_srst_n,
  output logic             top_core_srst_n,
  output logic [LANES-1:0] lane_tx_srst_n,
  output logic             pace_tx_srst_n,
  output logic             pace_tx_release,
  output logic             apb_srst_n
);

  // ==========================================================================
  // Core domain
  // ==========================================================================

  logic core_sync_srst_n;

  ohp_reset_sync u_core_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .srst_n    (core_sync_srst_n)
  );

  // One pipeline per lane and one for the top, all RESET_STAGES deep, so the
  // top and every lane leave reset in the same core cycle
  logic [RESET_STAGES-1:0] core_pipe [LANES+1];

  for (genvar tap = 0; tap <= LANES; tap++) begin : g_core_pipe
    always_ff @(posedge core_clk) begin
      core_pipe[tap] <= {core_pipe[tap][RESET_STAGES-2:0], core_sync_srst_n};
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_core_tap
    assign lane_core_srst_n[lane] = core_pipe[lane][RESET_STAGES-1];
  end

  assign top_core_srst_n = core_pipe[LANES][RESET_STAGES-1];

  // ==========================================================================
  // Transmit domain
  // ==========================================================================

  logic tx_sync_srst_n;
  logic tx_capture_rst_n;

  // The core reset joins tx_rst_n ahead of the capture flops, so a core reset
  // alone restarts the transmit side of every lane and tx_pace in one tx_clk
  // cycle, and is kept even while tx_clk is stopped
  assign tx_capture_rst_n = tx_rst_n & top_core_srst_n;

  ohp_reset_sync u_tx_sync (
    .clk       (tx_clk),
    .rst_n     (tx_capture_rst_n),
    .test_mode (test_mode),
    .srst_n    (tx_sync_srst_n)
  );

  // Two more stages after the synchronizer release the transmit side at the
  // cycle that the transmit pacing derivation assumes
  logic [1:0] tx_release_delay;
  logic       tx_combined_srst_n;

  always_ff @(posedge tx_clk) begin
    if (!tx_sync_srst_n) begin
      tx_release_delay <= '0;
    end else begin
      tx_release_delay <= {tx_release_delay[0], 1'b1};
    end
  end

  assign tx_combined_srst_n = tx_sync_srst_n & tx_release_delay[1];

  logic [RESET_STAGES-1:0] tx_pipe [LANES+1];

  for (genvar tap = 0; tap <= LANES; tap++) begin : g_tx_pipe
    always_ff @(posedge tx_clk) begin
      tx_pipe[tap] <= {tx_pipe[tap][RESET_STAGES-2:0], tx_combined_srst_n};
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_tx_tap
    assign lane_tx_srst_n[lane] = tx_pipe[lane][RESET_STAGES-1];
  end

  assign pace_tx_srst_n  = tx_pipe[LANES][RESET_STAGES-1];
  assign pace_tx_release = tx_pipe[LANES][RESET_STAGES-2];

  // ==========================================================================
  // APB domain
  // ==========================================================================

  ohp_reset_sync u_apb_sync (
    .clk       (apb_clk),
    .rst_n     (apb_rst_n),
    .test_mode (test_mode),
    .srst_n    (apb_srst_n)
  );

endmodule
