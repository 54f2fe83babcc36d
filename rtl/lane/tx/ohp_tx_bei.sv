// ============================================================================
// ohp_tx_bei.sv : BIP-8 error accumulator drained into BEI
// ============================================================================

module ohp_tx_bei (
  input  logic       core_clk,
  input  logic       core_srst_n,

  // receive side, one pulse per received frame
  input  logic [3:0] bip_err_count,
  input  logic       bip_err_valid,
  input  logic       rx_biae_request,

  // transmit frame start in cycle 1
  input  logic       frame_start_taken,

  // BEI/BIAE field of the frame in cycle 2
  output logic [3:0] bei_field
);

  localparam logic [3:0] BIAE_CODE = 4'b1011;
  localparam logic [3:0] BEI_MAX   = 4'd8;

  // ==========================================================================
  // Accumulator
  // ==========================================================================

  // The receive and transmit frame rates differ by up to 40 ppm, so errors
  // are banked here and sent at most 8 per transmit frame
  logic [7:0] errors;
  logic [3:0] added;
  logic [3:0] drained;
  logic [3:0] available;
  logic [8:0] errors_next;

  assign available   = (errors > 8'(BEI_MAX)) ? BEI_MAX : errors[3:0];
  assign errors_next = {1'b0, errors} + 9'(added) - 9'(drained);

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      added <= '0;
    end else begin
      added <= bip_err_valid ? bip_err_count : '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      errors <= '0;
    end else begin
      errors <= errors_next[8] ? 8'hFF : errors_next[7:0];
    end
  end

  // ==========================================================================
  // Drain at each frame start
  // ==========================================================================

  // BIAE is sent instead of BEI and leaves the accumulator untouched
  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      bei_field <= '0;
      drained   <= '0;
    end else begin
      drained <= '0;
      if (frame_start_taken) begin
        bei_field <= rx_biae_request ? BIAE_CODE : available;
        drained   <= rx_biae_request ? '0 : available;
      end
    end
  end

endmodule
