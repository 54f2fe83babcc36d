# ============================================================================
# scan_stitch.tcl : top scan chains stitched by location
# ============================================================================

# Chains 24, 25 and 26 hold the top's own core_clk, tx_clk and apb_clk flops.
# The lane chains pass through the RTL and are not touched here.
set block [ord::get_db_block]
array set chain_of_clock {core_clk 24 tx_clk 25 apb_clk 26}

set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Clock port that reaches a clock pin, through clock gates and buffers
proc clock_source { iterm } {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[$inst getFirstInput] getNet]
    }
  }
  return ""
}

# Clock gate that drives a clock pin directly, or empty for the plain tree.
# A scan path between two gated branches crosses clock paths that are not
# shared, and in top run 22 such hops in the deskew slices took about 2,200
# hold buffers.
proc clock_gate { inst } {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [net_driver $net]
  if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
    return [$driver getName]
  }
  return ""
}

# ============================================================================
# Flops by domain
# ============================================================================

foreach clock [array names chain_of_clock] {
  set flops($clock) {}
}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {![info exists chain_of_clock($clock)]} {
    utl::error FLW 20 "[$inst getName]: clock pin not traced to a top clock port"
  }
  lassign [$inst getLocation] x y
  lappend flops($clock) [list $inst $x $y]
}

# ============================================================================
# Order and stitch
# ============================================================================

# Each chain starts and ends beside its scan ports on the west edge of the
# corner and never jumps far. It runs out along one half of each leg and back
# along the other: the corner's south half eastward, the south leg out along
# its south half and back along its north half, the west leg out along its
# east half and back along its west half, and the corner's north half
# westward to the ports. Within each part it takes 10 um bands along the way
# and alternates direction across them.
set unit  [$block getDbUnitsPerMicron]
set band  [expr {10 * $unit}]
set die   [$block getDieArea]
set die_x [$die xMax]
set die_y [$die yMax]
set notch_x ""
set notch_y ""
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point point_x point_y
  if {$point_x > [$die xMin] && $point_x < $die_x &&
      $point_y > [$die yMin] && $point_y < $die_y} {
    set notch_x $point_x
    set notch_y $point_y
  }
}
if {$notch_y eq ""} {
  utl::error FLW 23 "the outline has no notch corner"
}
set middle_x [expr {$notch_x / 2}]
set middle_y [expr {$notch_y / 2}]

# Part, direction of travel and coordinate along the way of one location
proc chain_position { x y } {
  upvar notch_x notch_x notch_y notch_y middle_x middle_x middle_y middle_y die_x die_x die_y die_y
  if {$y >= $notch_y} {
    return [expr {$x >= $middle_x ? [list 3 $y $x] : [list 4 [expr {$die_y - $y}] $x]}]
  }
  if {$x >= $notch_x} {
    return [expr {$y < $middle_y ? [list 1 $x $y] : [list 2 [expr {$die_x - $x}] $y]}]
  }
  return [expr {$y < $middle_y ? [list 0 $x $y] : [list 5 [expr {$die_x - $x}] $y]}]
}

foreach clock [array names chain_of_clock] {
  set chain $chain_of_clock($clock)
  set keyed {}
  array unset first_key
  foreach entry $flops($clock) {
    lassign $entry inst x y
    lassign [chain_position $x $y] part way across
    set row   [expr {$way / $band}]
    set along [expr {$row % 2 ? $die_y - $across : $across}]
    set key [expr {($part * 1000 + $row) * 10000000 + $along}]
    set gate [clock_gate $inst]
    if {$gate ne "" && (![info exists first_key($gate)] || $key < $first_key($gate))} {
      set first_key($gate) $key
    }
    lappend keyed [list $key $gate $inst]
  }

  # The flops behind one clock gate follow each other from the place of the
  # first one met, so that a scan path seldom joins two gated branches
  set grouped {}
  foreach entry $keyed {
    lassign $entry key gate inst
    set group_key $key
    if {$gate ne ""} {
      set group_key $first_key($gate)
    }
    lappend grouped [list $group_key $key $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $grouped]]
  set chain_insts {}
  foreach entry $ordered {
    lappend chain_insts [lindex $entry 2]
  }
  if {[llength $chain_insts] == 0} {
    utl::error FLW 21 "chain $chain ($clock) has no flops"
  }

  # A chain must not end on a synchronizer's first stage, because its scan
  # output would then carry a foreign clock's data. Sign-off's crossing check
  # takes the first flop of each reset pipeline as such a stage too.
  for {set index [expr {[llength $chain_insts] - 1}]} {$index >= 0} {incr index -1} {
    set name [[lindex $chain_insts $index] getName]
    if {![string match *stage1* $name] && ![regexp {_pipe\\?\[[0-9]+\\?\]\\?\[0\\?\]} $name]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 24 "chain $chain holds synchronizer first stages only"
  }
  set last [lindex $chain_insts $index]
  set chain_insts [concat [lreplace $chain_insts $index $index] [list $last]]

  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_chain$chain"]
    $scan_in connect $previous
  }
  foreach inst $chain_insts {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getId]"]
      $output connect $previous
    }
  }

  # The RTL ties the scan outputs low. Where the tie drives the port through
  # a buffer, the buffer input moves to the last flop. Where the flow has
  # taken that buffer out, a buffer takes the tie's place.
  set net    [$scan_out getNet]
  set driver [net_driver $net]
  if {$driver ne "" && [string match TIE* [[$driver getMaster] getName]]} {
    lassign [$driver getLocation] x y
    odb::dbInst_destroy $driver
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer$chain"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
  } else {
    set load ""
    if {$driver ne ""} {
      set load [$driver getFirstInput]
    }
    set tie ""
    if {$load ne "" && $load ne "NULL"} {
      set tie [net_driver [$load getNet]]
    }
    if {$tie eq "" || ![string match TIE* [[$tie getMaster] getName]]} {
      utl::error FLW 25 "scan_out\[$chain\] is not tied in the netlist"
    }
    set tie_net [$load getNet]
    $load disconnect
    $load connect $previous
    if {[llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  utl::info FLW 22 "chain $chain ($clock): [llength $chain_insts] flops"
}

global_connect
