// ============================================================================
// ohp_gray_sync.sv : two-flop synchronizer bank for a Gray pointer
// ============================================================================

module ohp_gray_sync #(
  parameter int               WIDTH       = 4,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             srst_n,
  input  logic [WIDTH-1:0] gray_in,
  output logic [WIDTH-1:0] gray_out
);

  // One synchronizer per bit, so each first stage sees exactly one foreign flop
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    ohp_sync #(
      .RESET_VALUE (RESET_VALUE[bit_index])
    ) u_sync (
      .clk      (clk),
      .srst_n   (srst_n),
      .async_in (gray_in[bit_index]),
      .sync_out (gray_out[bit_index])
    );
  end

endmodule
