# ============================================================================
# hochtor_ohp_flat.sdc : lane crossings for flat timing of the top
# ============================================================================
# Read after hochtor_ohp_func.sdc or hochtor_ohp_shift.sdc, on the flat
# netlist of the top and its eight lanes. Units are ps.
#
# The top's constraints time each lane by its Liberty view, so they carry no
# bound for the crossings inside a lane. The bounds below are those of
# ohp_lane.sdc, for each lane copy and in both modes. They name clocks and
# leaf register pins, never the lanes' hierarchical pins.

set lane_crossing_bound 600.0

# Data and asynchronous pins of every tx_clk register
set tx_register_pins [concat [all_registers -clock tx_clk -data_pins] [all_registers -clock tx_clk -async_pins]]

foreach lane {0 1 2 3 4 5 6 7} {

  # ==========================================================================
  # Receive clock of the lane
  # ==========================================================================

  # The receive write pointer, receive words and receive reset enter core_clk
  # through a Gray pointer bank or two-flop synchronizers, so they get the
  # lane's 600 ps bound and no hold check. rx_clk$lane reaches no register
  # outside u_lane$lane, so the clock alone selects the lane's paths.
  set_max_delay $lane_crossing_bound -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]

  # The receive read pointer and the core reset enter rx_clk$lane the same way
  set_max_delay $lane_crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]

  # ==========================================================================
  # Transmit clock of the lane
  # ==========================================================================

  set lane_tx_pins {}
  foreach pin $tx_register_pins {
    if {[string match "u_lane$lane/*" [get_full_name $pin]]} {
      lappend lane_tx_pins $pin
    }
  }
  if {[llength $lane_tx_pins] == 0} {
    error "hochtor_ohp_flat.sdc: no tx_clk register found in u_lane$lane"
  }

  # The transmit write pointer, transmit words and core reset enter tx_clk
  # through a Gray pointer bank or two-flop synchronizers. The top bounds its
  # own core_clk to tx_clk paths by 888.9 ps, and these lane paths keep the
  # lane's tighter 600 ps. The top already removes hold between the clocks.
  set_max_delay $lane_crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $lane_tx_pins
}

# The lane's tx_clk to core_clk bound (600 ps, no hold) equals the top's, so
# the top's constraints already cover those paths
