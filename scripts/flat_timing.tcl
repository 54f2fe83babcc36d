# ============================================================================
# flat_timing.tcl : setup and hold of the flat hierarchy
# ============================================================================

source [file join [file dirname [info script]] flat_design.tcl]

# ============================================================================
# Slack per path group
# ============================================================================

# Worst slack, total negative slack and failing endpoints, or nothing for a
# group without paths of that kind
proc group_figures {group delay} {
  set worst [lindex [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1] 0]
  if {$worst eq ""} {
    return {}
  }
  set wns [get_property $worst slack]
  set tns 0.0
  set failing 0
  if {$wns < 0} {
    set paths [find_timing_paths -path_group [list $group] -path_delay $delay -slack_max 0 \
                 -group_path_count 10000000 -endpoint_path_count 1]
    foreach path $paths {
      set slack [get_property $path slack]
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr failing
      }
    }
  }
  return [list $wns $tns $failing]
}

set groups [lsort [lsearch -all -inline -not -exact [sta::path_group_names] unconstrained]]

flat_note ""
flat_note [format "%-14s %10s %12s %8s %10s %12s %8s" group setup_wns setup_tns failing hold_wns hold_tns failing]
set failures {}
foreach group $groups {
  set row [format "%-14s" $group]
  foreach delay {max min} check {setup hold} {
    set figures [group_figures $group $delay]
    if {$figures eq ""} {
      append row [format " %10s %12s %8s" - - -]
      continue
    }
    lassign $figures wns tns failing
    append row [format " %10.1f %12.1f %8d" $wns $tns $failing]
    if {$wns < 0} {
      lappend failures "$check $group: $failing endpoints, worst [format %.1f $wns] ps"
    }
  }
  flat_note $row
}
flat_note ""

# ============================================================================
# Worst paths
# ============================================================================

foreach delay {max min} check {setup hold} {
  set worst [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$worst eq ""} {
    flat_note "worst $check: no path"
    continue
  }
  flat_note [format "worst %-5s %8.1f ps  %s -> %s" $check [get_property $worst slack] \
          [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  report_checks -path_delay $delay -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out/${check}_paths.rpt
}
flat_note "paths in $out, finished at [flat_elapsed]"

# ============================================================================
# Setup from named input ports
# ============================================================================

# Pairs of an input port and the least setup slack of every path from it,
# judged in functional mode at the slow corner; none where the setting is
# absent
set port_slack [expr {[info exists ::env(FLAT_PORT_SLACK)] ? $::env(FLAT_PORT_SLACK) : ""}]
if {$mode eq "func" && $corner eq "slow"} {
  foreach {port least} $port_slack {
    set worst [lindex [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1] 0]
    if {$worst eq ""} {
      lappend failures "setup from $port: no path"
      continue
    }
    set slack [get_property $worst slack]
    flat_note [format "setup from %-14s %8.1f ps  to %s, at least %s ps" $port $slack \
                 [get_full_name [get_property $worst endpoint]] $least]
    if {$slack < $least} {
      lappend failures [format "setup from %s: %.1f ps under %s ps" $port $slack $least]
    }
  }
}

# ============================================================================
# Verdict
# ============================================================================

foreach failure $failures {
  flat_note "FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
flat_note "PASS flat timing $design $mode $corner: no negative slack in [llength $groups] groups"
