// ============================================================================
// xcheck_clock.sv : free-running clock of a real-valued period
// ============================================================================

`timescale 1ps/1fs

module xcheck_clock #(
  parameter realtime PERIOD_PS = 1000.0,
  parameter realtime OFFSET_PS = 0.0
) (
  output logic clk
);

  initial begin
    clk = 1'b0;
    #(OFFSET_PS);
    forever begin
      #(PERIOD_PS / 2.0) clk = 1'b1;
      #(PERIOD_PS / 2.0) clk = 1'b0;
    end
  end

endmodule
