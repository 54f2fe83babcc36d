// ============================================================================
// fakeram7_256x32.sv : simulation model, single-port RAM of 256 x 32
// ============================================================================

module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] storage [256];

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
