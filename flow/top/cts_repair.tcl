# ============================================================================
# cts_repair.tcl : memory clocks on the register tree, then repair
# ============================================================================

global memory_clock_pins
set block [ord::get_db_block]

# Clock port behind a net, through buffers only; a clock gate ends the search
proc ungated_source { net } {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver getFirstInput] getNet]
  }
  return ""
}

# ============================================================================
# Register tree leaves
# ============================================================================

# Leaves are the nets that clock flops straight from a tree buffer, with no
# clock gate between them and the port
array set leaf_source {}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [info exists leaf_source([$net getName])]} {
    continue
  }
  set source [ungated_source $net]
  set leaf_source([$net getName]) $source
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$source ne "" && $driver ne ""} {
    lassign [$driver getLocation] x y
    lappend leaves [list $net $source $x $y]
  }
}

# ============================================================================
# Memory clock pins
# ============================================================================

set memory_buffers 0
foreach entry $memory_clock_pins {
  lassign $entry iterm clock
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net source x y
    if {$source ne $clock} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 51 "no $clock register tree leaf for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }

  # A memory clock pin straight on a leaf loaded it to 440 ps of slew and
  # clocked that leaf's registers 170 ps late. Each pin gets a buffer of
  # the leaf's own size on the leaf's input net instead, so the memory is
  # clocked at the depth of the registers and the leaf keeps its load. The
  # buffer stands at the memory pin: beside the leaf, its clock wire to the
  # deskew memories' crowded pin edges left 144 route violations there (top
  # run 40).
  set leaf_buffer ""
  foreach candidate [$best getITerms] {
    if {[$candidate isOutputSignal]} {
      set leaf_buffer [$candidate getInst]
    }
  }
  set parent [[$leaf_buffer getFirstInput] getNet]
  set memory [$iterm getInst]
  set name   "memclk_[incr memory_buffers]"
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
  set net    [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer getFirstInput] connect $parent
  [$buffer getFirstOutput] connect $net
  $iterm connect $net
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
}
global_connect
utl::info FLW 52 "[llength $memory_clock_pins] memory clock pins on buffers beside register tree leaves"

# ============================================================================
# Repair on the built tree
# ============================================================================

# Port budgets count from the mean clock arrival at the registers, which only
# exists once the tree is built, so the constraints are read again here
set ::clock_tree_built 1
foreach sdc $::env(TOP_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tree is evened out once more with the lanes' own insertion counted,
# by the hook that the tool settings name
source $::env(TREE_BALANCE_TCL)
estimate_parasitics -placement

# Every signal port that placement gave a buffer keeps it. In lane run 16
# the repair here put an inverter of its own on rx_rst_n and joined the port
# to two reset pins, which sign-off refuses for a port. Supply nets stay
# free, so the fill cells join them later, and a port that meets a flop
# directly (the top's scan inputs) stays free for hold repair.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    $net setDoNotTouch 1
  }
}

repair_timing_helper -setup
detailed_placement
check_placement -verbose
