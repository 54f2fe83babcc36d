# ============================================================================
# clock_report.tcl : clock skew and insertion delay of the flat hierarchy
# ============================================================================

source [file join [file dirname [info script]] flat_design.tcl]

# Clocks that span the hierarchy, and the receive pin of each lane with its
# clock (pin and clock in pairs; a port for the lane alone)
set tree_clocks     [flat_setting FLAT_TREE_CLOCKS]
set tree_skew       [flat_setting FLAT_TREE_SKEW]
set tree_insertion  [flat_setting FLAT_TREE_INSERTION]
set lane_clocks     [flat_setting FLAT_RX_CLOCKS]
set lane_skew       [flat_setting FLAT_RX_SKEW]
set lane_insertion  [flat_setting FLAT_RX_INSERTION]

# ============================================================================
# Latency of one pin
# ============================================================================

# Arrival of the transition that the clock's rising or falling source edge
# causes at the pin, midway between early and late so that the 5% derates
# cancel. An inverting path is followed as it is. Empty where the edge does
# not arrive.
proc edge_arrival {pin clock edge} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set mark [expr {$edge eq "rise" ? "^)" : "v)"}]
  set arrival ""
  foreach line [split $text "\n"] {
    if {[scan $line "(%s %s r %s f %s" name line_mark rise fall] != 4} {
      if {[string trim $line] ne ""} {
        flat_note "FAIL clocks: unparsed arrival line '$line' at [get_full_name $pin]"
        exit 1
      }
      continue
    }
    if {$name ne $clock || $line_mark ne $mark} {
      continue
    }
    foreach window [list $rise $fall] {
      lassign [split $window :] early late
      if {[string is double -strict $early] && [string is double -strict $late]} {
        set middle [expr {($early + $late) / 2.0}]
        if {$arrival eq "" || $middle > $arrival} {
          set arrival $middle
        }
      }
    }
  }
  return $arrival
}

# Latency from the root pin of every register and macro clock pin whose name
# starts with the prefix, as {registers macros}, each a dict of pin and ps
proc sink_latencies {clock root prefix} {
  set registers [dict create]
  set macros [dict create]
  foreach edge {rise fall} {
    set origin [edge_arrival $root $clock $edge]
    if {$origin eq ""} {
      flat_note "FAIL clocks: no $edge edge of $clock at [get_full_name $root]"
      exit 1
    }
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      set name [get_full_name $pin]
      if {![string match $prefix* $name]} {
        continue
      }
      set arrival [edge_arrival $pin $clock $edge]
      if {$arrival eq ""} {
        flat_note "FAIL clocks: no $edge edge of $clock at $name"
        exit 1
      }
      set instance [get_cells -of_objects $pin]
      if {[get_property $instance is_memory] || [get_property $instance is_macro]} {
        dict set macros $name [expr {$arrival - $origin}]
      } else {
        dict set registers $name [expr {$arrival - $origin}]
      }
    }
  }
  return [list $registers $macros]
}

# Count, least and greatest latency of a dict of pins
proc spread {latencies} {
  set values [dict values $latencies]
  if {[llength $values] == 0} {
    return {0 0 0}
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set failures {}

# Judge one tree against its limits, with a line for each part of the
# hierarchy (a dict of label and latencies)
proc judge {label clock registers skew_limit insertion_limit parts} {
  lassign [spread $registers] count least greatest
  if {$count == 0} {
    lappend ::failures "$clock $label: no register"
    return
  }
  set skew [expr {$greatest - $least}]
  flat_note [format "%-10s %-16s %7d %9.1f %9.1f %9.1f %9s %9s" $clock $label $count $least $greatest $skew \
               $skew_limit $insertion_limit]
  dict for {part latencies} $parts {
    lassign [spread $latencies] part_count part_least part_greatest
    if {$part_count > 0} {
      flat_note [format "%-10s %-16s %7d %9.1f %9.1f %9.1f" "" "  $part" $part_count $part_least $part_greatest \
                   [expr {$part_greatest - $part_least}]]
    }
  }
  if {$skew > $skew_limit} {
    lappend ::failures [format "%s from %s: skew %.1f ps over %s ps" $clock $label $skew $skew_limit]
  }
  if {$greatest > $insertion_limit} {
    lappend ::failures [format "%s from %s: insertion %.1f ps over %s ps" $clock $label $greatest $insertion_limit]
  }
}

flat_note ""
flat_note [format "%-10s %-16s %7s %9s %9s %9s %9s %9s" clock from sinks min_ps max_ps skew_ps skew_max ins_max]

# ============================================================================
# Trees from the block's clock pins
# ============================================================================

# Latency counts from the clock edge at the port, so the delay of the SDC's
# driving cell on the clock port is part of it
set macro_pins {}
foreach clock $tree_clocks {
  set root [get_property [get_clocks $clock] sources]
  if {[llength $root] != 1} {
    flat_note "FAIL clocks: $clock has [llength $root] source pins"
    exit 1
  }
  lassign [sink_latencies $clock $root ""] registers macros
  set parts [dict create]
  dict for {pin latency} $registers {
    set part [lindex [split $pin /] 0]
    if {$part ni $lane_instances} {
      set part $design
    }
    dict set parts $part $pin $latency
  }
  judge [get_full_name $root] $clock $registers $tree_skew $tree_insertion [lsort -stride 2 $parts]
  dict for {pin latency} $macros {
    lappend macro_pins [list $clock $pin $latency]
  }
}

# ============================================================================
# Receive trees from each lane's pin
# ============================================================================

foreach {lane_pin clock} $lane_clocks {
  # The reference is the output that drives the lane's pin, so the top's
  # wire to that pin counts in the lane's insertion delay
  set pin [get_pins -quiet $lane_pin]
  if {$pin eq ""} {
    set root [get_ports -quiet $lane_pin]
    set prefix ""
  } else {
    set net [get_nets -of_objects $pin]
    set root {}
    foreach candidate [get_pins -quiet -of_objects $net] {
      if {[get_property $candidate direction] eq "output" && ![get_property $candidate is_hierarchical]} {
        lappend root $candidate
      }
    }
    foreach candidate [get_ports -quiet -of_objects $net] {
      if {[get_property $candidate direction] eq "input"} {
        lappend root $candidate
      }
    }
    set prefix [file dirname $lane_pin]/
  }
  if {[llength $root] != 1} {
    flat_note "FAIL clocks: no single driver of $lane_pin"
    exit 1
  }
  lassign [sink_latencies $clock $root $prefix] registers macros
  judge [get_full_name $root] $clock $registers $lane_skew $lane_insertion {}
  dict for {macro latency} $macros {
    lappend macro_pins [list $clock $macro $latency]
  }
}

# ============================================================================
# Macro clock pins
# ============================================================================

# Macros are no sinks of the trees, so they are listed and not judged
flat_note ""
flat_note "macro clock pins: [llength $macro_pins]"
foreach entry [lsort -index 1 $macro_pins] {
  lassign $entry clock pin latency
  flat_note [format "%-10s %-40s %9.1f" $clock $pin $latency]
}
flat_note ""

# ============================================================================
# Verdict
# ============================================================================

foreach failure $failures {
  flat_note "FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
flat_note "PASS clock trees $design $corner: [llength $tree_clocks] block trees, [expr {[llength $lane_clocks] / 2}] receive trees"
