# ============================================================================
# top_band.tcl : keep lane signals off M6 in the north band
# ============================================================================

# The top routes its system buses on M6 over the north 70% of the lane, so
# routing blockages fill that band between the supply straps and keep the
# lane's own signals out. The abstract is written without these blockages,
# and the top sees the straps alone.

set block  [ord::get_db_block]
set layer  [[ord::get_db_tech] findLayer M6]
set die    [$block getDieArea]
set bottom [expr {[$die yMin] + int(0.3 * [$die dy])}]
set gap    [expr {2 * [$layer getSpacing]}]

# ---------------------------------------------------------------- straps
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $layer} {
        lappend straps [list [$box yMin] [$box yMax]]
      }
    }
  }
}
set straps [lsort -integer -index 0 $straps]

# ---------------------------------------------------------------- blockages
set start $bottom
set count 0
foreach strap $straps {
  lassign $strap low high
  if {$high < $bottom} {
    continue
  }
  if {$low - $gap > $start} {
    odb::dbObstruction_create $block $layer [$die xMin] $start [$die xMax] [expr {$low - $gap}]
    incr count
  }
  set start [expr {max($start, $high + $gap)}]
}
if {$start < [$die yMax]} {
  odb::dbObstruction_create $block $layer [$die xMin] $start [$die xMax] [$die yMax]
  incr count
}

puts "top_band.tcl: $count M6 blockages between [llength $straps] strap shapes"
