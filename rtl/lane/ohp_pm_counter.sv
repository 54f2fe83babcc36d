// ============================================================================
// ohp_pm_counter.sv : 32-bit saturating read-clear counter
// ============================================================================

module ohp_pm_counter #(
  parameter int STEP_BITS = 1
) (
  input  logic                 clk,
  input  logic                 srst_n,
  input  logic                 scan_en,
  input  logic [STEP_BITS-1:0] step,
  input  logic                 read_low,
  output logic [15:0]          low_half,
  output logic [15:0]          held_high
);

  logic        bank_clk;
  logic [31:0] count;
  logic [32:0] sum;

  assign sum      = {1'b0, count} + 33'(step);
  assign low_half = count[15:0];

  // Reset must open the gate, since the bank has no other clock
  ohp_clock_gate u_gate (
    .clk         (clk),
    .enable      (!srst_n | read_low | (step != '0)),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (!srst_n) begin
      count     <= '0;
      held_high <= '0;
    end else if (read_low) begin
      count     <= 32'(step);
      held_high <= count[31:16];
    end else begin
      count <= sum[32] ? '1 : sum[31:0];
    end
  end

endmodule
