# ============================================================================
# pdn_lanes.tcl : top grid over the lane partitions
# ============================================================================

# The grid generator runs the core M5 and M6 straps over the lanes and stops
# the M7 straps at their edges. The lanes route M5 themselves and keep M6
# over their north 70% for the top's signals, so the M5 and M6 pieces over
# each lane are cut away here, and M7 straps in the core pattern cross each
# lane with vias onto its M6 supply pins.

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set unit   [$block getDbUnitsPerMicron]
set layer_m5 [$tech findLayer M5]
set layer_m6 [$tech findLayer M6]
set layer_m7 [$tech findLayer M7]

# Core M7 pattern of pdn.tcl: ground first at 2.0 um, power 5.4 um later
set strap_pitch  [expr {round(10.8 * $unit)}]
set strap_width  [expr {round(0.544 * $unit)}]
set strap_offset(VSS) [expr {round(2.0 * $unit)}]
set strap_offset(VDD) [expr {round(7.4 * $unit)}]
set overlap [expr {round(0.3 * $unit)}]

# ============================================================================
# Lanes and their supply pins
# ============================================================================

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ohp_lane"} {
    continue
  }
  set box [$inst getBBox]
  lappend lanes [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach net {VDD VSS} {
    foreach shape [[$inst findITerm $net] getGeometries] {
      lassign $shape layer rect
      if {[$layer getName] eq "M6"} {
        lappend pins($net) [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
}

proc inside_lane { x y } {
  upvar lanes lanes
  foreach lane $lanes {
    lassign $lane inst x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# ============================================================================
# M5 and M6 off the lanes
# ============================================================================

set cut_wires 0
set cut_vias  0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        if {[lsearch $layers M5] >= 0 || [lsearch $layers M6] >= 0} {
          if {[inside_lane $x $y]} {
            odb::dbSBox_destroy $sbox
            incr cut_vias
          }
        }
        continue
      }

      set layer [$sbox getTechLayer]
      if {$layer ne $layer_m5 && $layer ne $layer_m6} {
        continue
      }

      # Pieces of the strap outside every lane, along its length
      set horizontal [expr {[$sbox getDX] > [$sbox getDY]}]
      set low  [expr {$horizontal ? [$sbox xMin] : [$sbox yMin]}]
      set high [expr {$horizontal ? [$sbox xMax] : [$sbox yMax]}]
      set pieces [list [list $low $high]]
      foreach lane $lanes {
        lassign $lane inst x0 y0 x1 y1
        if {$horizontal} {
          set crosses [expr {[$sbox yMax] > $y0 && [$sbox yMin] < $y1}]
          set from $x0
          set to   $x1
        } else {
          set crosses [expr {[$sbox xMax] > $x0 && [$sbox xMin] < $x1}]
          set from $y0
          set to   $y1
        }
        if {!$crosses} {
          continue
        }
        set kept {}
        foreach piece $pieces {
          lassign $piece start end
          if {$end <= $from || $start >= $to} {
            lappend kept $piece
            continue
          }
          if {$start < $from} {
            lappend kept [list $start $from]
          }
          if {$end > $to} {
            lappend kept [list $to $end]
          }
        }
        set pieces $kept
      }
      if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list $low $high]} {
        continue
      }

      set type [$sbox getWireShapeType]
      set x0 [$sbox xMin]
      set y0 [$sbox yMin]
      set x1 [$sbox xMax]
      set y1 [$sbox yMax]
      odb::dbSBox_destroy $sbox
      incr cut_wires
      foreach piece $pieces {
        lassign $piece start end
        if {$horizontal} {
          odb::dbSBox_create $swire $layer $start $y0 $end $y1 $type
        } else {
          odb::dbSBox_create $swire $layer $x0 $start $x1 $end $type
        }
      }
    }
  }
}

# ============================================================================
# M7 across the lanes
# ============================================================================

# The via of a core M6 and M7 crossing has the same footprint as a crossing
# of an M7 strap and a lane's M6 pin
set crossing_via ""
set pin_height [expr {round(0.288 * $unit)}]
foreach via [$block getVias] {
  set box [$via getBBox]
  if {[[$via getBottomLayer] getName] eq "M6" && [[$via getTopLayer] getName] eq "M7" &&
      [$box dx] <= $strap_width && [$box dy] <= $pin_height} {
    if {$crossing_via eq "" || [$box dx] * [$box dy] > $best_area} {
      set crossing_via $via
      set best_area [expr {[$box dx] * [$box dy]}]
    }
  }
}
if {$crossing_via eq ""} {
  utl::error FLW 40 "no M6 to M7 via in the grid to copy"
}

set new_straps 0
set new_vias   0
foreach net_name {VDD VSS} {
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  foreach lane $lanes {
    lassign $lane inst x0 y0 x1 y1
    set first [expr {$strap_offset($net_name) + $strap_pitch * int(ceil(double($x0 - $strap_offset($net_name)) / $strap_pitch))}]
    for {set x $first} {$x + $strap_width / 2 < $x1} {incr x $strap_pitch} {
      set left  [expr {$x - $strap_width / 2}]
      set right [expr {$x + $strap_width / 2}]
      odb::dbSBox_create $swire $layer_m7 $left [expr {$y0 - $overlap}] $right [expr {$y1 + $overlap}] STRIPE
      incr new_straps
      foreach pin $pins($net_name) {
        lassign $pin px0 py0 px1 py1
        if {$px0 <= $left && $px1 >= $right && $py0 >= $y0 && $py1 <= $y1} {
          odb::dbSBox_create $swire $crossing_via $x [expr {($py0 + $py1) / 2}] STRIPE
          incr new_vias
        }
      }
    }
  }
}

utl::info FLW 41 "lane grid: $cut_wires M5 and M6 straps cut, $cut_vias vias removed, $new_straps M7 straps and $new_vias vias added"

# ============================================================================
# Rows and gaps without logic
# ============================================================================

# The rail along the south edge loses most of its vias to the pins there,
# and the 4 um gaps between south-leg lanes hold no M5 strap where the strap
# pitch misses them, so that row and the gaps hold no logic. Endcaps and
# taps keep their places.
proc block_logic { x0 y0 x1 y1 } {
  set block [ord::get_db_block]
  set fixed {}
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[$inst isFixed] && ![[$inst getMaster] isBlock] &&
        [$cell yMin] < $y1 && [$cell yMax] > $y0 && [$cell xMin] < $x1 && [$cell xMax] > $x0} {
      lappend fixed [list [$cell xMin] [$cell xMax]]
    }
  }
  set start $x0
  set count 0
  foreach interval [lsort -integer -index 0 $fixed] {
    lassign $interval left right
    if {$left > $start} {
      odb::dbBlockage_create $block $start $y0 $left $y1
      incr count
    }
    set start [expr {max($start, $right)}]
  }
  if {$start < $x1} {
    odb::dbBlockage_create $block $start $y0 $x1 $y1
    incr count
  }
  return $count
}

set die_box    [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set blockages  0

# South-leg lanes from west to east, and the notch edge above them
set south_lanes [lsort -integer -index 1 [lmap lane $lanes {
  lassign $lane inst x0 y0 x1 y1
  if {$y0 > [expr {[$die_box yMin] + 40 * $row_height}]} {
    continue
  }
  list $inst $x0 $y0 $x1 $y1
}]]
set notch_y 0
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point point_x point_y
  if {$point_x > [$die_box xMin] && $point_x < [$die_box xMax] &&
      $point_y > [$die_box yMin] && $point_y < [$die_box yMax]} {
    set notch_x $point_x
    set notch_y $point_y
  }
}

# First row of the die; the row under the south notch edge is cut back by
# rows.tcl
incr blockages [block_logic [$die_box xMin] [$die_box yMin] [$die_box xMax] [expr {[$die_box yMin] + $row_height}]]

# Gaps between neighbouring south-leg lanes
foreach west [lrange $south_lanes 0 end-1] east [lrange $south_lanes 1 end] {
  lassign $west inst west_x0 west_y0 west_x1 west_y1
  lassign $east inst east_x0 east_y0 east_x1 east_y1
  foreach {y0 y1} [list $west_y0 $west_y1] {
    for {set y $y0} {$y < $y1} {incr y $row_height} {
      incr blockages [block_logic $west_x1 $y $east_x0 [expr {min($y + $row_height, $y1)}]]
    }
  }
}

utl::info FLW 42 "$blockages placement blockages over edge rows and lane gaps"

# The grid is drawn, so the memory pin edges get their obstructions now
source [file join [file dirname [info script]] memory_pin_edges.tcl]
