// ============================================================================
// unreset_valid.sv : output register whose valid flop has no reset
// ============================================================================

module xcheck_case (
  input  logic       clk,
  input  logic       srst_n,
  input  logic       in_valid,
  input  logic [7:0] in_data,
  input  logic       out_ready,
  output logic       out_valid,
  output logic [7:0] out_data
);

  // Data register
  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_data <= in_data;
    end
  end

  // Valid held until taken, with the reset left out
  always_ff @(posedge clk) begin
    if (in_valid || out_ready) begin
      out_valid <= in_valid;
    end
  end

  logic unused_srst_n;
  assign unused_srst_n = srst_n;

endmodule
