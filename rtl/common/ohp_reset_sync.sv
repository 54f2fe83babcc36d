// ============================================================================
// ohp_reset_sync.sv : reset capture and two-stage synchronous release
// ============================================================================

module ohp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic srst_n
);

  logic capture1;
  logic capture2;
  logic stage1;
  logic stage2;

  // Capture flops keep a reset pulse of any width, with or without a clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture1 <= 1'b0;
      capture2 <= 1'b0;
    end else begin
      capture1 <= 1'b1;
      capture2 <= capture1;
    end
  end

  // The domain's logic uses the reset as a synchronous clear, so both edges
  // pass two plain stages and never reach a data pin between clock edges
  always_ff @(posedge clk) begin
    stage1 <= capture2;
    stage2 <= stage1;
  end

  // Scan controls the reset from the port while test_mode is set
  assign srst_n = test_mode ? rst_n : stage2;

endmodule
