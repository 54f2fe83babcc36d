// ============================================================================
// ohp_persistence.sv : defect set and clear after consecutive frames
// ============================================================================

module ohp_persistence #(
  parameter int FRAMES = 5
) (
  input  logic clk,
  input  logic srst_n,
  input  logic clear,
  input  logic sample_valid,
  input  logic sample,
  output logic defect,
  output logic rise_event
);

  localparam int COUNT_BITS = $clog2(FRAMES);

  logic [COUNT_BITS-1:0] agreeing;

  always_ff @(posedge clk) begin
    if (!srst_n || clear) begin
      agreeing   <= '0;
      defect     <= 1'b0;
      rise_event <= 1'b0;
    end else begin
      rise_event <= 1'b0;
      if (sample_valid) begin
        if (sample == defect) begin
          agreeing <= '0;
        end else if (agreeing == COUNT_BITS'(FRAMES - 1)) begin
          agreeing   <= '0;
          defect     <= sample;
          rise_event <= sample;
        end else begin
          agreeing <= agreeing + 1'b1;
        end
      end
    end
  end

endmodule
