// ============================================================================
// ohp_tb_clock.sv : clock with phase and ppm offset
// ============================================================================

`timescale 1ps/1ps

module ohp_tb_clock (
  input  logic enable,
  output logic clk_free,
  output logic clk
);

  longint half_period_fs = 500_000;
  longint offset_ppm     = 0;
  longint phase_fs       = 0;
  bit     configured     = 1'b0;

  task automatic configure(input longint period_fs, input longint ppm, input longint start_fs);
    half_period_fs = period_fs / 2;
    offset_ppm     = ppm;
    phase_fs       = start_fs;
    configured     = 1'b1;
  endtask

  // Edge n is placed at phase + n half periods scaled by the ppm offset, rounded to
  // the picosecond. Each edge is computed from n, so rounding never accumulates.
  // The gate is sampled while the free clock is low, so a stop never cuts a pulse.
  initial begin
    longint edge_count;
    longint target_fs;
    longint delay_ps;
    bit     enable_held;
    clk_free = 1'b0;
    clk = 1'b0;
    enable_held = 1'b1;
    wait (configured);
    edge_count = 0;
    forever begin
      target_fs = phase_fs + (edge_count * half_period_fs * 64'd1_000_000) / (64'd1_000_000 + offset_ppm);
      delay_ps = (target_fs + 500) / 1000 - longint'($time);
      if (delay_ps > 0) begin
        #(delay_ps);
      end
      if (!clk_free) begin
        enable_held = enable;
      end
      clk_free = ~clk_free;
      clk = clk_free & enable_held;
      edge_count++;
    end
  end

endmodule
