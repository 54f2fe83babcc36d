# ============================================================================
# pins.tcl : lane pins, line side south and system side north
# ============================================================================

# Pins sit on M5 tracks, evenly spread along their edge in the order given, so
# that every lane presents the same pin pattern to the top's buses.

proc lane_ports {patterns} {
  set ports {}
  foreach pattern $patterns {
    foreach port [lsort -dictionary [get_ports $pattern]] {
      lappend ports [get_name $port]
    }
  }
  return $ports
}

proc place_edge {ports edge} {
  set block       [ord::get_db_block]
  set die         [$block getDieArea]
  set unit        [$block getDbUnitsPerMicron]
  set width       [expr {double([$die xMax]) / $unit}]
  set height      [expr {double([$die yMax]) / $unit}]
  set track_start 0.012
  set track_pitch 0.048
  set margin      2.0

  set tracks [expr {int(($width - 2 * $margin) / $track_pitch)}]
  set step   [expr {$tracks / [llength $ports]}]
  if {$step < 2} {
    error "pins.tcl: [llength $ports] pins do not fit the $edge edge"
  }
  set first [expr {int(($margin - $track_start) / $track_pitch) + ($tracks - $step * ([llength $ports] - 1)) / 2}]

  set y [expr {$edge eq "north" ? $height - 0.120 : 0.120}]
  set index 0
  foreach port $ports {
    set x [expr {$track_start + ($first + $index * $step) * $track_pitch}]
    place_pin -pin_name $port -layer M5 -location [list $x $y] -pin_size {0.024 0.240}
    incr index
  }
}

# ---------------------------------------------------------------- south edge
# Receive bus to the west, clocks and resets in the middle, transmit east
set south [lane_ports {
  line_rx_data* line_rx_valid
  rx_rst_n rx_clk tx_clk tx_srst_n
  line_tx_valid line_tx_data*
}]

# ---------------------------------------------------------------- north edge
# Transmit bus from the framer to the west, register port and test pins in
# the middle beside core_clk, receive bus to the framer east
set north [lane_ports {
  sys_tx_data* sys_tx_valid sys_tx_sof
  reg_req reg_write reg_addr* reg_wdata*
  scan_en test_mode scan_in*
  core_srst_n core_clk
  scan_out* reg_ack reg_rdata* reg_irq oh_req
  sys_rx_inframe sys_rx_sof sys_rx_valid sys_rx_data*
}]

set placed [concat $south $north]
foreach port [get_ports *] {
  if {[lsearch -exact $placed [get_name $port]] < 0} {
    error "pins.tcl: port [get_name $port] has no edge"
  }
}

place_edge $south south
place_edge $north north
