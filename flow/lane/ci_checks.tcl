# ============================================================================
# ci_checks.tcl : constraints, macros, supplies and chains of a stage
# ============================================================================

set lane_corner slow
source flow/lane/libraries.tcl

set stage $::env(LANE_STAGE)
set mode  $::env(LANE_MODE)
read_db $::env(LANE_RESULTS)/$stage.odb

set block    [ord::get_db_block]
set failures {}

# ============================================================================
# Constraints
# ============================================================================

# The layout constraints are the mode files' common part
if {$mode eq "layout"} {
  read_sdc constraints/ohp_lane.sdc
} else {
  read_sdc constraints/ohp_lane_$mode.sdc
}

# rx_rst_n has no input delay on purpose. It is asynchronous and bounded by
# set_max_delay, so the input delay check is left out.
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -no_output_delay]} {
  lappend failures "constraints leave endpoints, clocks or outputs open in mode $mode"
}

# ============================================================================
# Macros
# ============================================================================

set core   [$block getCoreArea]
set grid   [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend failures "macro $name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other ne $inst && [$box overlaps [$other getBBox]]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# ============================================================================
# Supplies
# ============================================================================

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
if {$open_supplies > 0} {
  lappend failures "$open_supplies supply pins are not connected"
}

# Before legalization the cells sit off the rails, so only the grid itself
# is checked then
set grid_options {}
if {$stage in {2_floorplan 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp}} {
  set grid_options -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    lappend failures "supply net $net is not connected throughout: $message"
  }
}

# ============================================================================
# Scan chains
# ============================================================================

# Each chain is followed from scan_in[j] through SI and QN to scan_out[j].
# Every scan flop must lie on exactly one chain, and no chain may end on the
# first stage of a synchronizer.
proc next_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Repair may put buffers or inverter pairs in front of SI, so the next flop
# is searched through them
proc next_flop {net depth} {
  foreach iterm [next_loads $net] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  if {$depth > 0} {
    foreach iterm [next_loads $net] {
      set cell [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
        set found [next_flop [[$cell findITerm Y] getNet] [expr {$depth - 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

proc reaches_port {net port depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  if {$depth > 0} {
    foreach iterm [next_loads $net] {
      set cell [$iterm getInst]
      if {[string match BUF* [[$cell getMaster] getName]] && [reaches_port [[$cell findITerm Y] getNet] $port [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

set on_chain 0
if {$stage ni {2_floorplan}} {
  for {set chain 0} {$chain < 3} {incr chain} {
    set net   [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set count 0
    set last  ""
    while {$count <= 100000} {
      set next [next_flop $net 8]
      if {$next eq ""} {
        break
      }
      set last $next
      incr count
      set net [[$next findITerm QN] getNet]
    }
    if {![reaches_port $net "scan_out\[$chain\]" 8]} {
      lappend failures "chain $chain does not reach scan_out\[$chain\]"
    }
    if {$last ne "" && [regexp {stage1[^.]*$} [$last getName]]} {
      lappend failures "chain $chain ends on the first stage [$last getName]"
    }
    puts "chain $chain: $count flops"
    incr on_chain $count
  }

  # Spare flops stay off the chains until an ECO takes them
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      incr scan_flops
    }
  }
  if {$on_chain != $scan_flops} {
    lappend failures "$on_chain of $scan_flops scan flops lie on a chain"
  }
}

# ============================================================================
# Verdict
# ============================================================================

puts "ci_checks.tcl: $stage, mode $mode, [llength $macros] macros"
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}
puts "PASS: $stage in mode $mode"
