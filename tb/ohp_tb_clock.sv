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
  bit     retime_pending = 1'b0;
  longint retime_period_fs;
  longint retime_rise_fs;
  longint retime_ppm;

  task automatic configure(input longint period_fs, input longint ppm, input longint start_fs);
    half_period_fs = period_fs / 2;
    offset_ppm     = ppm;
    phase_fs       = start_fs;
    configured     = 1'b1;
  endtask

  // A new period takes over at the next falling edge of the free clock, and the
  // rising edge after it comes at rise_fs, or one new half period later if that
  // has passed. The low phase in between may be stretched or cut.
  task automatic retime(input longint period_fs, input longint ppm, input longint rise_fs);
    retime_period_fs = period_fs;
    retime_ppm       = ppm;
    retime_rise_fs   = rise_fs;
    retime_pending   = 1'b1;
  endtask

  // First rising edge of the free clock at or after a time, by the same formula
  // as the edges themselves
  function automatic longint rise_at_or_after(input longint time_ps);
    longint rise;
    longint count;
    longint step_fs;
    step_fs = 2 * half_period_fs * 64'd1_000_000 / (64'd1_000_000 + offset_ppm);
    count = (time_ps * 1000 - phase_fs) / step_fs - 1;
    if (count < 0) begin
      count = 0;
    end
    forever begin
      rise = (phase_fs + (2 * count * half_period_fs * 64'd1_000_000) / (64'd1_000_000 + offset_ppm) + 500) / 1000;
      if (rise >= time_ps) begin
        return rise;
      end
      count++;
    end
  endfunction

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
      if (retime_pending && !clk_free) begin
        half_period_fs = retime_period_fs / 2;
        offset_ppm     = retime_ppm;
        phase_fs       = retime_rise_fs > longint'($time) * 1000 ? retime_rise_fs
                                                                 : longint'($time) * 1000 + half_period_fs;
        edge_count     = 0;
        retime_pending = 1'b0;
      end
    end
  end

endmodule
