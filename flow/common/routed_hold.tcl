# ============================================================================
# routed_hold.tcl : hold repair on the routed, extracted design
# ============================================================================

# Hold is repaired here only, on extracted wires. After the tree, the
# lane's receive inputs read -180 ps at the fast corner on estimated clock
# wires against -112 ps once routed (lane run 13).
set block     [ord::get_db_block]
set ::hold_aim $::env(ROUTED_HOLD_MARGIN)
set ::hold_lib_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]

# Paths between registers and memories inside the level take their own aim
# where INTERNAL_HOLD_MARGIN sets one. They have no port budget, whose
# reference register moves between the flow and sign-off, so only the
# extraction's spread counts against them. Paths from or to a port keep the
# main aim.
proc routed_hold_ends { aim args } {
  set ends [dict create]
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max [expr {$aim - 0.001}] {*}$args] {
    dict set ends [get_full_name [get_property $path endpoint]] [get_property $path endpoint]
  }
  return $ends
}

# Every end to the internal aim first. Then the ends under the main aim that
# no port path reaches are held out of the check while the rest are raised
# to the main aim.
proc routed_hold_repair {} {
  unset_dont_use $::hold_lib_cells
  if {[env_var_exists_and_non_empty INTERNAL_HOLD_MARGIN]} {
    repair_timing -hold -hold_margin $::env(INTERNAL_HOLD_MARGIN) -verbose {*}$::env(ROUTED_HOLD_ARGS)
    set port_ends [dict merge [routed_hold_ends $::hold_aim -from [all_inputs]] \
                              [routed_hold_ends $::hold_aim -to [all_outputs]]]
    set held {}
    dict for {name pin} [routed_hold_ends $::hold_aim] {
      if {![dict exists $port_ends $name]} {
        lappend held $pin
      }
    }
    utl::info FLW 97 "[dict size $port_ends] port path ends to $::hold_aim ps, [llength $held] other ends held at\
      $::env(INTERNAL_HOLD_MARGIN) ps"
    if {[llength $held] > 0} {
      set_false_path -hold -to $held
    }
    repair_timing -hold -hold_margin $::hold_aim -verbose {*}$::env(ROUTED_HOLD_ARGS)
    if {[llength $held] > 0} {
      unset_path_exceptions -hold -to $held
    }
  } else {
    repair_timing -hold -hold_margin $::hold_aim -verbose {*}$::env(ROUTED_HOLD_ARGS)
  }
  if {[env_var_exists_and_non_empty PARTITION_PORT_HOLD_MARGIN]} {
    routed_hold_partition_ports $::env(PARTITION_PORT_HOLD_MARGIN)
  }
  set_dont_use $::hold_lib_cells
}

# Where HOLD_KEEP_DRIVERS_OVER sets a span in um, the cells that drive a net
# whose pins span more than that keep their size through this stage's
# repairs, which may still put cells on their nets. Sizing such a driver
# down adds far more delay on the routed wire than the repairs reckon with.
proc routed_hold_keep_drivers {} {
  if {![env_var_exists_and_non_empty HOLD_KEEP_DRIVERS_OVER]} {
    return {}
  }
  set block [ord::get_db_block]
  set span  [expr {round($::env(HOLD_KEEP_DRIVERS_OVER) * [$block getDbUnitsPerMicron])}]
  set kept {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set driver ""
    set x0 {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        continue
      }
      if {$x0 eq ""} {
        lassign [list $x $y $x $y] x0 y0 x1 y1
      } else {
        set x0 [expr {min($x0, $x)}]
        set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x)}]
        set y1 [expr {max($y1, $y)}]
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && $x0 ne "" && ($x1 - $x0) + ($y1 - $y0) > $span && \
        ![[$driver getMaster] isBlock] && ![$driver isDoNotTouch]} {
      $driver setDoNotTouch 1
      lappend kept $driver
    }
  }
  utl::info FLW 96 "[llength $kept] drivers of nets over $::env(HOLD_KEEP_DRIVERS_OVER) um keep their size"
  return $kept
}

# Paths from an input port straight into a hardened partition's pin take a
# larger aim where PARTITION_PORT_HOLD_MARGIN sets one, for ports on the
# clocks of PARTITION_PORT_HOLD_CLOCKS. Their budgets count from the mean
# register arrival of the clock, which this level reads over its own
# registers and flat timing over the partitions' too. Every other end is
# held out of the check meanwhile.
proc routed_hold_partition_ports { aim } {
  set block [ord::get_db_block]
  set clocks $::env(PARTITION_PORT_HOLD_CLOCKS)
  set partition_ends {}
  set held {}
  dict for {name pin} [routed_hold_ends $aim] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set from_port 0
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      foreach path [find_timing_paths -path_delay min -corner fast -from [all_inputs] -to $pin \
                      -slack_max [expr {$aim - 0.001}]] {
        if {[get_full_name [get_property $path startpoint_clock]] in $clocks} {
          set from_port 1
        }
      }
    }
    if {$from_port} {
      lappend partition_ends $name
    } else {
      lappend held $pin
    }
  }
  utl::info FLW 98 "[llength $partition_ends] partition pins fed by ports to $aim ps"
  if {[llength $partition_ends] == 0} {
    return
  }
  if {[llength $held] > 0} {
    set_false_path -hold -to $held
  }
  repair_timing -hold -hold_margin $aim -verbose {*}$::env(ROUTED_HOLD_ARGS)
  if {[llength $held] > 0} {
    unset_path_exceptions -hold -to $held
  }
}

proc routed_hold_report { title } {
  set failing 0
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max [expr {$::hold_aim - 0.001}]] {
    incr failing
  }
  utl::info FLW 90 [format "%-7s fast hold %8.2f ps, slow setup %8.2f ps, %d ends under %.1f ps" $title \
    [worst_slack -min -corner fast] [worst_slack -max -corner slow] $failing $::hold_aim]
}

# ============================================================================
# Parasitics of the routed wires
# ============================================================================

# The timer takes the extraction through a SPEF, once for each corner
proc routed_hold_extract { path } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $path
  foreach corner {slow fast} {
    read_spef -corner $corner $path
  }
}

set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
routed_hold_extract $::env(RESULTS_DIR)/5_2_route_before_hold.spef
write_db $::env(RESULTS_DIR)/5_2_route_before_hold.odb
routed_hold_report before

# ============================================================================
# Delay cells for hold
# ============================================================================

# The delay cells are barred in every other step, so placement, the clock
# tree and setup repair never use them
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before $inst [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# ROUTED_HOLD_ARGS carries the router's own options for this repair, set
# with the tool settings
set kept [routed_hold_keep_drivers]
routed_hold_repair

# Repair put some delay cells beside the driver of a long memory data net,
# where an HB1xp67 then drove 120 um of wire (0.95 ns of slew in top run
# 27). A memory's data pins also stand 144 nm apart on M4, and delay cells
# right beside them left the router with end-of-line violations there. Each
# chain of new cells that ends on a memory pin is therefore placed in a row
# straight out from that pin, its last cell 3 um from the memory, so the
# original driver keeps the long wire.
set unit      [$block getDbUnitsPerMicron]
set clearance [expr {round(3.0 * $unit)}]
set step      [expr {round(1.5 * $unit)}]
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {![$pin isInputSignal] || $net eq "NULL"} {
      continue
    }
    lassign [$pin getAvgXY] found pin_x pin_y
    set distance 0
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [dict exists $before $driver]} {
        break
      }
      set offset [expr {$clearance + $distance * $step}]
      set x [expr {round($pin_x)}]
      set y [expr {round($pin_y)}]
      if {$pin_x >= [$box xMax] - $unit} {
        set x [expr {[$box xMax] + $offset}]
      } elseif {$pin_x <= [$box xMin] + $unit} {
        set x [expr {[$box xMin] - $offset}]
      } elseif {$pin_y >= [$box yMax] - $unit} {
        set y [expr {[$box yMax] + $offset}]
      } else {
        set y [expr {[$box yMin] - $offset}]
      }
      $driver setLocation $x $y
      incr distance
      set net [[$driver getFirstInput] getNet]
    }
  }
}

# Limits on the new nets, then hold once more where that took delay away
repair_design
routed_hold_repair
foreach inst $kept {
  $inst setDoNotTouch 0
}

# Only new, resized and moved cells are legalized; every other cell is locked
# around the placer and then given back its own status
set changed {}
foreach inst [$block getInsts] {
  if {![dict exists $before $inst]} {
    lappend changed $inst
  } elseif {[lrange [dict get $before $inst] 0 1] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed $inst
  }
}
dict for {inst state} $before {
  if {[lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst state} $before {
  $inst setPlacementStatus [lindex $state 2]
}

# ============================================================================
# Routing of the changed nets
# ============================================================================

set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched $net 1
    }
  }
}
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 91 "[llength $changed] cells new or resized, [dict size $touched] nets routed again"
global_route -end_incremental

# The incremental route can stop with a few violations beside the memory
# pins, where the new cells crowd the inputs; another route goes on from it
proc routed_hold_violations { report } {
  set count 0
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[string match "*violation type*" $line]} {
      incr count
    }
  }
  close $channel
  return $count
}

set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
detailed_route {*}$::all_args
for {set round 2} {$round <= 4 && [routed_hold_violations $drc_report] > 0} {incr round} {
  utl::info FLW 92 "[routed_hold_violations $drc_report] violations left, route round $round"
  detailed_route {*}$::all_args
}
if {[routed_hold_violations $drc_report] > 0} {
  utl::error FLW 93 "[routed_hold_violations $drc_report] violations left after the hold cells were routed"
}

# ============================================================================
# Result
# ============================================================================

routed_hold_extract $::env(RESULTS_DIR)/5_2_route_after_hold.spef
routed_hold_report after
report_check_types -max_slew -max_capacitance -violators
