# ============================================================================
# pins.tcl : port placement on the L outline of the top
# ============================================================================

# The flow sources this file inside a procedure, so shared settings are
# declared global
global notch_x notch_y track wire_width

# Inner corner of the L, the one vertex off the bounding box. The notch
# edges face the ODUCn framer.
set die_box [[ord::get_db_block] getDieArea]
foreach point [[[ord::get_db_block] getDieAreaPolygon] getPoints] {
  lassign $point point_x point_y
  if {$point_x > [$die_box xMin] && $point_x < [$die_box xMax] &&
      $point_y > [$die_box yMin] && $point_y < [$die_box yMax]} {
    set notch_x [expr {double($point_x) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    set notch_y [expr {double($point_y) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  }
}
if {![info exists notch_x]} {
  utl::error FLW 31 "the outline has no inner corner"
}

# Track grid of each pin layer (offset, pitch) along the edge it serves
array set track {
  M4 {0.012 0.048}
  M5 {0.012 0.048}
  M6 {0.016 0.064}
  M7 {0.016 0.064}
}
array set wire_width {M4 0.024 M5 0.024 M6 0.032 M7 0.032}

# Places ports in order along one edge from a start coordinate at a pitch.
# Edges: south (y 0), notch_south (y notch_y), west (x 0), notch_west (x notch_x).
# Pins on the notch edges stop short of the edge. The router takes the notch
# as an obstruction, and a pin that touches it breaks the end-of-line and
# short rules with no wire to mend them.
proc place_row { ports edge layer start pitch } {
  global track wire_width notch_x notch_y
  lassign $track($layer) offset grid
  set depth   0.4
  set setback 0.1
  set position $start
  foreach port $ports {
    set on_track [expr {$offset + round(($position - $offset) / $grid) * $grid}]
    switch $edge {
      south       { set location [list $on_track [expr {$depth / 2}]] }
      notch_south { set location [list $on_track [expr {$notch_y - $setback - $depth / 2}]] }
      west        { set location [list [expr {$depth / 2}] $on_track] }
      notch_west  { set location [list [expr {$notch_x - $setback - $depth / 2}] $on_track] }
    }
    if {$edge in {south notch_south}} {
      set size [list $wire_width($layer) $depth]
    } else {
      set size [list $depth $wire_width($layer)]
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    set position [expr {$position + $pitch}]
  }
}

proc bits { name msb lsb } {
  set names {}
  for {set i $lsb} {$i <= $msb} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# Lane pin centre across its edge, from the placed lane
proc lane_pin_x { lane port } {
  set block [ord::get_db_block]
  set inst  [$block findInst u_lane$lane]
  set box   [[$inst findITerm $port] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
}

proc lane_box { lane } {
  return [instance_box u_lane$lane]
}

proc instance_box { name } {
  set block [ord::get_db_block]
  set box   [[$block findInst $name] getBBox]
  set unit  [$block getDbUnitsPerMicron]
  return [list [expr {double([$box xMin]) / $unit}] [expr {double([$box yMin]) / $unit}] \
               [expr {double([$box xMax]) / $unit}] [expr {double([$box yMax]) / $unit}]]
}

# Top of the lane's closed M6 band, from the M6 obstructions of its view
proc lane_band_top { lane } {
  set block [ord::get_db_block]
  set inst  [$block findInst u_lane$lane]
  set top   0
  foreach box [[$inst getMaster] getObstructions] {
    if {[[$box getTechLayer] getName] eq "M6"} {
      set top [expr {max($top, [$box yMax])}]
    }
  }
  return [expr {double([[$inst getBBox] yMin] + $top) / [$block getDbUnitsPerMicron]}]
}

# Ports of one lane edge, ordered by the lane pin they connect to from west
# to east. Each entry pairs the top port with the lane port.
proc lane_edge_ports { lane pairs } {
  set keyed {}
  foreach {top_port lane_port} $pairs {
    lappend keyed [list [lane_pin_x $lane $lane_port] $top_port]
  }
  set ports {}
  foreach entry [lsort -real -index 0 $keyed] {
    lappend ports [lindex $entry 1]
  }
  return $ports
}

# ============================================================================
# Line pins and receive clocks
# ============================================================================

# South-leg lanes get each pin straight below the lane pin it feeds. West-leg
# buses leave the lane at its south edge and turn west in the channel below,
# so their pins straddle that channel, the lane's west pin highest.
set line_pitch 0.192
for {set lane 0} {$lane < 8} {incr lane} {
  set pairs [list rx_clk$lane rx_clk rx_rst_n$lane rx_rst_n \
                  line_rx${lane}_valid line_rx_valid line_tx${lane}_valid line_tx_valid]
  for {set bit 0} {$bit < 128} {incr bit} {
    lappend pairs "line_rx${lane}_data\[$bit\]" "line_rx_data\[$bit\]" \
                  "line_tx${lane}_data\[$bit\]" "line_tx_data\[$bit\]"
  }
  lassign [lane_box $lane] lane_x lane_y
  if {$lane < 5} {
    foreach {top_port lane_port} $pairs {
      place_row [list $top_port] south M5 [lane_pin_x $lane $lane_port] 0
    }
  } else {
    set ports [lane_edge_ports $lane $pairs]
    set span  [expr {[llength $ports] * $line_pitch}]
    place_row [lreverse $ports] west M4 [expr {$lane_y + 13.0 - $span / 2}] $line_pitch
  }
}

# ============================================================================
# Transmit clock
# ============================================================================

place_row {tx_clk tx_rst_n} south M5 1.0 0.192

# ============================================================================
# ODUCn transmit slices and lane scan ports
# ============================================================================

# Lane k's slice enters on the notch edge straight across the inner channel
# from lane k, with the lane's scan ports. South-leg pins sit straight above
# the lane pins. West-leg buses turn east in the channel above the lane, so
# the lane's east pin is lowest on the notch edge.
set slice_pitch 0.192
for {set lane 0} {$lane < 8} {incr lane} {
  set pairs {}
  for {set bit 0} {$bit < 128} {incr bit} {
    lappend pairs "oduc_tx_data\[[expr {128 * $lane + $bit}]\]" "sys_tx_data\[$bit\]"
  }
  for {set chain 0} {$chain < 3} {incr chain} {
    lappend pairs "scan_in\[[expr {3 * $lane + $chain}]\]"  "scan_in\[$chain\]" \
                  "scan_out\[[expr {3 * $lane + $chain}]\]" "scan_out\[$chain\]"
  }
  lassign [lane_box $lane] lane_x lane_y lane_right lane_top
  if {$lane < 5} {
    foreach {top_port lane_port} $pairs {
      place_row [list $top_port] notch_south M5 [lane_pin_x $lane $lane_port] 0
    }
  } else {
    set ports [lreverse [lane_edge_ports $lane $pairs]]
    set span  [expr {[llength $ports] * $slice_pitch}]
    place_row $ports notch_west M4 [expr {$lane_top + 6.0 - $span}] $slice_pitch
  }
}

# ============================================================================
# Core clock and ODUCn receive at the inner corner
# ============================================================================

# core_clk sits at the inner corner, where the trunk splits along both legs.
# The transmit valid and sof feed a register beside every lane slice. They
# enter at the inner corner too, which gave the best placed slack.
place_row {core_clk oduc_tx_valid oduc_tx_sof oduc_tx_ready} notch_south M5 [expr {$notch_x + 0.4}] 0.192

# The receive data pins sit next to the inner corner, most of them below
# lane 5 on the west notch edge. Pins further up that edge draw the deskew
# output logic into the channel beside lane 5, where the receive buses of
# lanes 5 to 7 come down to the corner. Pins on the south notch edge add
# wires to the cut between the corner and the south leg, which the receive
# buses of lanes 0 to 4 already fill. The rest of the bus is therefore
# shared evenly between the south notch edge and the west notch edge above
# the M6 band of lane 5.
set rx_pitch 0.128
place_row {oduc_rx_valid oduc_rx_sof oduc_rx_ready} notch_south M7 [expr {$notch_x + 0.6}] $rx_pitch

# West notch edge below lane 5: M4 at every other track, M6 beside it
lassign [lane_box 5] lane_x lane_y
set rx_start  [expr {$notch_y + 0.6}]
set rx_length [expr {$lane_y - 1.0 - $rx_start}]
set on_m4     [expr {int($rx_length / 0.096)}]
set on_m6     [expr {int($rx_length / $rx_pitch)}]
set rest      [expr {1024 - $on_m4 - $on_m6}]
set south     [expr {$rest / 2}]
place_row [bits oduc_rx_data 1023 [expr {1024 - $on_m6}]] notch_west M6 $rx_start $rx_pitch
place_row [bits oduc_rx_data [expr {1023 - $on_m6}] $rest] notch_west M4 $rx_start 0.096

# West notch edge above the band, where the wires cross lane 5 on M7 and
# turn onto its open M6
place_row [bits oduc_rx_data [expr {$rest - 1}] $south] notch_west M6 [expr {[lane_band_top 5] + 1.0}] $rx_pitch

# South notch edge on M7, east of the receive controls
place_row [bits oduc_rx_data [expr {$south - 1}] 0] notch_south M7 [expr {$notch_x + 1.0}] $rx_pitch

# ============================================================================
# APB, resets and test controls
# ============================================================================

# West edge of the corner, just above the trace memory and well below the
# lane 5 line pins
set trace_top [lindex [instance_box [lindex [instances_of fakeram7_64x256] 0]] 3]
set control [concat \
  apb_clk apb_rst_n core_rst_n irq \
  apb_psel apb_penable apb_pwrite [bits apb_paddr 15 0] [bits apb_pwdata 31 0] \
  [bits apb_pstrb 3 0] [bits apb_pprot 2 0] [bits apb_prdata 31 0] apb_pready apb_pslverr \
  scan_en test_mode [bits scan_in 26 24] [bits scan_out 26 24]]
place_row $control west M4 [expr {$trace_top + 2.0}] 0.144

# ============================================================================
# Every signal port placed
# ============================================================================

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 30 "[llength $unplaced] ports have no place, first [lrange $unplaced 0 4]"
}
