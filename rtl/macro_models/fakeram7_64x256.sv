// ============================================================================
// fakeram7_64x256.sv : simulation model, single-port RAM of 64 x 256
// ============================================================================

module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] storage [64];

  // Whole-word write
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      storage[addr_in] <= wd_in;
    end
  end

  // Read data holds between reads
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= storage[addr_in];
    end
  end

endmodule
