// ============================================================================
// reset_valid.sv : output register with a synchronous clear on valid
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

  // Valid held until taken
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      out_valid <= 1'b0;
    end else if (in_valid || out_ready) begin
      out_valid <= in_valid;
    end
  end

endmodule
