# ============================================================================
# flat_design.tcl : flat hierarchy with parasitics, one mode and corner
# ============================================================================

# Result lines go to the log and to summary.txt in the output folder
proc flat_note {text} {
  puts $text
  if {[info exists ::summary]} {
    set channel [open $::summary a]
    puts $channel $text
    close $channel
  }
}

# A setting that is missing or empty stops the run, except where it may be
# an empty list
proc flat_setting {name {may_be_empty 0}} {
  if {![info exists ::env($name)] || (!$may_be_empty && [string trim $::env($name)] eq "")} {
    flat_note "FAIL setting: $name is not set"
    exit 1
  }
  return $::env($name)
}

set design          [flat_setting FLAT_DESIGN]
set mode            [flat_setting FLAT_MODE]
set corner          [flat_setting FLAT_CORNER]
set cell_libs       [flat_setting FLAT_LIBS]
set macro_libs      [flat_setting FLAT_MACRO_LIBS 1]
set netlists        [flat_setting FLAT_NETLISTS]
set design_spef     [flat_setting FLAT_SPEF]
set lane_spef       [flat_setting FLAT_LANE_SPEF 1]
set lane_instances  [flat_setting FLAT_LANE_INSTANCES 1]
set sdc_files       [flat_setting FLAT_SDC]
set out             [flat_setting FLAT_OUT]
file mkdir $out
set summary $out/summary.txt
file delete $summary

set started [clock milliseconds]
proc flat_elapsed {} {
  format "%.1f s" [expr {([clock milliseconds] - $::started) / 1000.0}]
}

# ============================================================================
# Inputs
# ============================================================================

if {[llength $lane_instances] > 0 && $lane_spef eq ""} {
  flat_note "FAIL setting: lane instances given without FLAT_LANE_SPEF"
  exit 1
}
set missing 0
foreach file [concat $cell_libs $macro_libs $netlists $design_spef $lane_spef $sdc_files] {
  if {![file isfile $file] || [file size $file] == 0} {
    flat_note "FAIL missing: $file"
    set missing 1
  }
}
if {$missing} {
  exit 1
}

# ============================================================================
# Libraries and netlists
# ============================================================================

# Cell libraries first, because the first library sets the time unit
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty $lib
}

foreach netlist $netlists {
  read_verilog $netlist
}
link_design $design

# Every leaf instance must have a Liberty cell (NULL when it has none). A
# module that no netlist defines is linked as an empty black box, which would
# drop its paths. Each lane copy must hold the lane's cells, which an empty
# module of the same name in a later netlist would replace.
set unlinked {}
set leaf_count 0
set lane_cells [dict create]
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} {
    continue
  }
  incr leaf_count
  set name [get_full_name $instance]
  if {[get_property $instance liberty_cell] in {"" NULL}} {
    lappend unlinked "$name ([get_property $instance ref_name])"
  }
  set lane [lindex [split $name /] 0]
  if {$lane in $lane_instances} {
    dict incr lane_cells $lane
  }
}
if {[llength $unlinked] > 0} {
  flat_note "FAIL link: [llength $unlinked] instances without a Liberty cell, first: [lrange $unlinked 0 4]"
  exit 1
}
foreach instance $lane_instances {
  if {![dict exists $lane_cells $instance]} {
    flat_note "FAIL link: lane instance $instance is missing or empty"
    exit 1
  }
}
if {[llength [lsort -unique [dict values $lane_cells]]] > 1} {
  flat_note "FAIL link: lane copies differ in cell count: $lane_cells"
  exit 1
}
flat_note "design $design: $leaf_count leaf cells, mode $mode, corner $corner, linked at [flat_elapsed]"

# ============================================================================
# Parasitics and constraints
# ============================================================================

proc read_parasitics {} {
  read_spef $::design_spef
  foreach instance $::lane_instances {
    read_spef -path $instance $::lane_spef
  }
}

# The SDC counts port budgets from the mean clock arrival on the built tree,
# which wants parasitics first. A load that the SDC sets after the SPEF is
# only timed right once the SPEF is read again, so it is read twice.
read_parasitics
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_parasitics
flat_note "parasitics and constraints read at [flat_elapsed]"

# ============================================================================
# Annotation
# ============================================================================

# A driver whose net has no load has no wire in the SPEF either, such as an
# unused full adder output. Every other driver must be annotated.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set unannotated {}
set dangling 0
foreach line [split $annotation "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    set section $kind
    continue
  }
  # Loads that a partly annotated driver misses are listed under it, further in
  if {$section eq "partially unannotated" && [string match "  *" $line]} {
    continue
  }
  set driver [string trim $line]
  if {$section eq "" || ![string match " *" $line]} {
    flat_note "FAIL annotation: unparsed line '$line'"
    exit 1
  }
  # An unconnected pin has no net, given as empty or as NULL
  set pin [get_pins -quiet $driver]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $driver] ne ""} {
    set net [get_nets -quiet $driver]
  } else {
    flat_note "FAIL annotation: unknown driver '$driver'"
    exit 1
  }
  set loads 0
  if {$net ni {"" NULL}} {
    with_output_to_variable net_report [list report_net [get_full_name $net]]
    if {![regexp {Number of loads: (\d+)} $net_report -> loads]} {
      flat_note "FAIL annotation: no load count for the net of '$driver'"
      exit 1
    }
  }
  if {$section eq "unannotated" && $loads == 0} {
    incr dangling
  } else {
    lappend unannotated "$driver ($section)"
  }
}
if {$section eq ""} {
  flat_note "FAIL annotation: no annotation report"
  exit 1
}
if {[llength $unannotated] > 0} {
  flat_note "FAIL annotation: [llength $unannotated] drivers without parasitics, first: [lrange $unannotated 0 4]"
  exit 1
}
flat_note "annotation: every driver with a load annotated, $dangling drivers without a load"
