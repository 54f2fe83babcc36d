# ============================================================================
# abstract.tcl : lane LEF and one corner's Liberty view
# ============================================================================

set lane_corner $::env(LANE_CORNER)
source flow/lane/libraries.tcl

set stage $::env(LANE_STAGE)
set out   $::env(LANE_OUT)

read_db $::env(LANE_RESULTS)/$stage.odb
# From the clock tree on, port budgets count from the built tree
if {[scan $stage %d] >= 4} {
  set ::clock_tree_built 1
}
read_sdc constraints/ohp_lane_abstract.sdc
source $platform/setRC.tcl

set spef $::env(LANE_RESULTS)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Stages from the clock tree on time the built tree
if {[scan $stage %d] >= 4} {
  set_propagated_clock [all_clocks]
}

write_timing_model -library_name ohp_lane_$lane_corner -cell_name ohp_lane $out/ohp_lane_$lane_corner.lib

# The LEF is written once, in the slow session. No session saves a database.
if {$lane_corner ne "slow"} {
  exit
}

# ============================================================================
# Outline, layers and pins
# ============================================================================

# The top routes over the lane on M6 and M7 only. M1 to M4 are closed over the
# whole outline and M5 everywhere but the pin rows along the north and south
# edges. On M6 the straps are the supply pins, and the south 30% band, where
# the lane routes its own signals, is closed between them. The north band is
# left to the top as top_band.tcl left it, with the straps alone.

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set unit   [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set left   [$die xMin]
set right  [$die xMax]
set bottom [$die yMin]
set top    [$die yMax]

set pin_layer   [$tech findLayer M5]
set strap_layer [$tech findLayer M6]

proc microns { value } {
  global unit
  return [format %.3f [expr {double($value) / $unit}]]
}

proc rect_line { x0 y0 x1 y1 } {
  return "     RECT  [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;"
}

# A pin row reaches one pitch past the inner end of the pins
set row_reach [$pin_layer getPitch]

set south_pins {}
set north_pins {}
set row_depth 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ne "M5" || ([$box yMin] != $bottom && [$box yMax] != $top)} {
        error "abstract.tcl: pin [$bterm getName] on $layer is not at the north or south edge on M5"
      }
      set row_depth [expr {max($row_depth, [$box dy] + $row_reach)}]
      if {[$box yMin] == $bottom} {
        lappend south_pins [list [$box xMin] [$box xMax]]
      } else {
        lappend north_pins [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# M6 straps as drawn
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $strap_layer && ![$box isVia]} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set straps [lsort -integer -index 1 $straps]

# Same band edge as top_band.tcl, which keeps the lane's M6 signals below it
set band_top [expr {$bottom + int(0.3 * ($top - $bottom))}]

# ============================================================================
# Drawn shapes
# ============================================================================

# The plain abstract gives the pins and the lane's shapes as drawn, unmerged.
# The north band blockages of top_band.tcl would show as M6 shapes in it, so
# they are removed first.
foreach blockage [$block getObstructions] {
  if {[[$blockage getBBox] getTechLayer] eq $strap_layer} {
    odb::dbObstruction_destroy $blockage
  }
}
set shapes_lef $out/ohp_lane_shapes.lef
write_abstract_lef -bloat_factor 0 $shapes_lef

set channel [open $shapes_lef]
set lines [split [read $channel] "\n"]
close $channel
set obs_line [lsearch -exact $lines "  OBS"]
if {$obs_line < 0} {
  error "abstract.tcl: no OBS section in $shapes_lef"
}

set drawn [dict create M5 {} M6 {}]
set layer ""
foreach line [lrange $lines $obs_line end] {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    continue
  }
  if {[dict exists $drawn $layer] && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
    set box {}
    foreach value [list $x0 $y0 $x1 $y1] {
      lappend box [expr {round($value * $unit)}]
    }
    dict lappend drawn $layer $box
  }
}

# ============================================================================
# Pin rows
# ============================================================================

# Pin rows keep the lane's own M5 shapes as drawn. Uniform strips one track
# wide left the router no access to the south pins, because the end-of-line
# rule looks past the neighbouring tracks. A shape on a pin's own track is
# that pin's wire and is left out, so that the pin stays clear.
set row_shapes {}
foreach shape [dict get $drawn M5] {
  lassign $shape x0 y0 x1 y1
  foreach {pins low high} [list $south_pins $bottom [expr {$bottom + $row_depth}] \
                                $north_pins [expr {$top - $row_depth}] $top] {
    if {$y1 <= $low || $y0 >= $high} {
      continue
    }
    set own 0
    foreach pin $pins {
      lassign $pin pin_left pin_right
      if {$x0 >= $pin_left && $x1 <= $pin_right} {
        set own 1
        break
      }
    }
    if {!$own} {
      lappend row_shapes [list $x0 [expr {max($y0, $low)}] $x1 [expr {min($y1, $high)}]]
    }
  }
}

# ============================================================================
# Shape check
# ============================================================================

# Every M6 shape off the straps must lie in the south band
set conflicts 0
foreach shape [dict get $drawn M6] {
  lassign $shape x0 y0 x1 y1
  set on_strap 0
  foreach strap $straps {
    if {$y0 >= [lindex $strap 1] && $y1 <= [lindex $strap 3]} {
      set on_strap 1
    }
  }
  if {!$on_strap && $y1 > $band_top} {
    puts "abstract.tcl: M6 shape [microns $x0] [microns $y0] [microns $x1] [microns $y1] lies above the band"
    incr conflicts
  }
}
if {$conflicts > 0} {
  error "abstract.tcl: $conflicts M6 shapes of the lane lie in the top's band"
}

# ============================================================================
# Obstructions
# ============================================================================

set obstruction {}
foreach layer {M1 M2 M3 M4} {
  lappend obstruction "    LAYER $layer ;" [rect_line $left $bottom $right $top]
}

# ---------------------------------------------------------------- M5
lappend obstruction "    LAYER M5 ;" [rect_line $left [expr {$bottom + $row_depth}] $right [expr {$top - $row_depth}]]
foreach shape $row_shapes {
  lappend obstruction [rect_line {*}$shape]
}

# ---------------------------------------------------------------- M6
# The band stops one spacing short of each strap, so that the top's vias on
# the strap keep their spacing to it
set gap   [$strap_layer getSpacing]
set start $bottom
lappend obstruction "    LAYER M6 ;"
foreach strap $straps {
  lassign $strap strap_left strap_low strap_right strap_high
  if {$strap_low >= $band_top} {
    break
  }
  if {$strap_low - $gap > $start} {
    lappend obstruction [rect_line $left $start $right [expr {$strap_low - $gap}]]
  }
  set low  [expr {max($start, $strap_low - $gap)}]
  set high [expr {min($band_top, $strap_high + $gap)}]
  if {$strap_left - $gap > $left} {
    lappend obstruction [rect_line $left $low [expr {$strap_left - $gap}] $high]
  }
  if {$strap_right + $gap < $right} {
    lappend obstruction [rect_line [expr {$strap_right + $gap}] $low $right $high]
  }
  set start [expr {max($start, $strap_high + $gap)}]
}
if {$start < $band_top} {
  lappend obstruction [rect_line $left $start $right $band_top]
}

# ============================================================================
# LEF
# ============================================================================

set channel [open $out/ohp_lane.lef w]
puts $channel [join [lrange $lines 0 $obs_line] "\n"]
puts $channel [join $obstruction "\n"]
puts $channel "  END\nEND ohp_lane\nEND LIBRARY"
close $channel

puts "abstract.tcl: [llength $south_pins] south and [llength $north_pins] north pins, [llength $row_shapes] M5 row shapes,\
      [llength $straps] M6 straps, band to [microns $band_top] um"
