// ============================================================================
// ohp_unit_clock.sv : clock that can be stopped and restarted
// ============================================================================

`timescale 1ps/1ps

module ohp_unit_clock (
  output logic clk
);

  real     period_ps     = 1000.0;
  realtime origin_ps     = 0.0;
  realtime rise_origin   = 0.0;
  bit      running       = 1'b0;
  bit      stop_asked    = 1'b0;
  bit      hold_level    = 1'b0;

  // ==========================================================================
  // Control
  // ==========================================================================

  // The first toggle is at first_toggle_ps. A clock held high therefore
  // restarts with a falling edge.
  task automatic start(input real new_period_ps, input realtime first_toggle_ps);
    period_ps   = new_period_ps;
    origin_ps   = first_toggle_ps;
    rise_origin = clk ? first_toggle_ps + new_period_ps / 2.0 : first_toggle_ps;
    stop_asked  = 1'b0;
    running     = 1'b1;
  endtask

  // Runs on to the next edge that leaves the clock at level, so no pulse is cut
  task automatic stop(input bit level);
    if (running) begin
      hold_level = level;
      stop_asked = 1'b1;
      wait (!running);
    end
    stop_asked = 1'b0;
  endtask

  function automatic bit near_rise(input realtime time_ps, input real margin_ps);
    real phase;
    phase = (time_ps - rise_origin) - $floor((time_ps - rise_origin) / period_ps) * period_ps;
    return phase < margin_ps || period_ps - phase < margin_ps;
  endfunction

  // ==========================================================================
  // Edges
  // ==========================================================================

  // Each edge is placed from the toggle count, so rounding never accumulates
  initial begin
    longint  toggles;
    longint  delay_ps;
    realtime target_ps;
    clk = 1'b0;
    forever begin
      wait (running);
      toggles = 0;
      while (running) begin
        target_ps = origin_ps + toggles * period_ps / 2.0;
        delay_ps  = longint'(target_ps) - longint'($time);
        if (delay_ps > 0) begin
          #(delay_ps);
        end
        clk = !clk;
        toggles++;
        if (stop_asked && clk == hold_level) begin
          running = 1'b0;
        end
      end
    end
  end

endmodule
