# ============================================================================
# hold_classes.tcl : hold buffers by class, one mode
# ============================================================================

# Result lines go to the log and to the mode's summary in the output folder
proc hold_note {text} {
  puts $text
  if {[info exists ::summary]} {
    set channel [open $::summary a]
    puts $channel $text
    close $channel
  }
}

proc hold_fail {text} {
  hold_note "FAIL $text"
  exit 1
}

proc hold_setting {name {may_be_empty 0}} {
  if {![info exists ::env($name)] || (!$may_be_empty && [string trim $::env($name)] eq "")} {
    hold_fail "setting: $name is not set"
  }
  return $::env($name)
}

set level       [hold_setting HOLD_LEVEL]
set mode        [hold_setting HOLD_MODE]
set corner      [hold_setting HOLD_CORNER]
set main_mode   [hold_setting HOLD_MAIN_MODE]
set scan_mode   [hold_setting HOLD_SCAN_MODE]
set database    [hold_setting HOLD_DB]
set spef        [hold_setting HOLD_SPEF]
set sdc         [hold_setting HOLD_SDC]
set cell_libs   [hold_setting HOLD_LIBS]
set macro_libs  [hold_setting HOLD_MACRO_LIBS 1]
set prefix      [hold_setting HOLD_PREFIX]
set other_limit [hold_setting HOLD_OTHER_LIMIT]
set path_count  [hold_setting HOLD_PATHS]
set lane_cell   [hold_setting HOLD_LANE_CELL 1]
set memories    [hold_setting HOLD_MEMORY_CELLS]
set deskew      [hold_setting HOLD_DESKEW 1]
set receive     [hold_setting HOLD_RECEIVE_PORTS]
set out         [hold_setting HOLD_OUT]
file mkdir $out
set summary $out/summary_$mode.txt
file delete $summary

if {$mode ni [list $main_mode $scan_mode]} {
  hold_fail "setting: mode $mode is neither the main mode $main_mode nor the scan mode $scan_mode"
}

set started [clock milliseconds]
proc hold_elapsed {} {
  format "%.0f s" [expr {([clock milliseconds] - $::started) / 1000.0}]
}

# ============================================================================
# Inputs
# ============================================================================

set missing 0
foreach file [concat $cell_libs $macro_libs [list $database $spef $sdc]] {
  if {![file isfile $file] || [file size $file] == 0} {
    hold_note "FAIL missing: $file"
    set missing 1
  }
}
if {$missing} {
  exit 1
}

# Cell libraries first, because the first library sets the time unit. The
# platform's output pin timing groups draw one warning each.
suppress_message STA 1212
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty $lib
}

# A netlist from before the layout is linked on the cells' LEF views rather
# than read as a database
if {[file extension $database] eq ".odb"} {
  read_db $database
} else {
  foreach lef [hold_setting HOLD_LEFS] {
    read_lef $lef
  }
  read_verilog $database
  link_design $level
}
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  hold_fail "input: $database holds [$block getName], not $level"
}
hold_note "level $level, mode $mode, corner $corner, [llength [$block getInsts]] instances read at [hold_elapsed]"

# ============================================================================
# Hold buffers
# ============================================================================

set buffer_pattern "^${prefix}\[0-9\]+\$"
set holds [dict create]
set not_buffers {}
set masters [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp $buffer_pattern $name]} {
    continue
  }
  set cell [get_cells $name]
  if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
    lappend not_buffers "$name ([[$inst getMaster] getName])"
    continue
  }
  dict set holds $name $inst
  dict incr masters [[$inst getMaster] getName]
}
if {[dict size $holds] == 0} {
  hold_fail "buffers: no buffer named ${prefix}<number> in $database, so it is a layout from before hold repair or repair named its buffers otherwise"
}
if {[llength $not_buffers] > 0} {
  hold_fail "buffers: [llength $not_buffers] cells named as hold buffers are no buffers, first: [lrange $not_buffers 0 4]"
}
set census {}
dict for {master count} $masters {
  lappend census "$master $count"
}
hold_note "hold buffers: [dict size $holds] ([join [lsort $census] {, }])"

# ============================================================================
# Chains
# ============================================================================

# Input and output of a buffer, each with its net
proc buffer_terms {inst} {
  set input ""
  set output ""
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      set input $term
    } elseif {[$term isOutputSignal]} {
      set output $term
    }
  }
  return [list $input $output]
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [[$term getInst] getName]
    }
  }
  return ""
}

# Loads of a buffer's output: hold buffers, other cells, and whether a port
# is among them
proc buffer_fanout {inst} {
  lassign [buffer_terms $inst] input output
  set holds {}
  set others {}
  set port 0
  set net [$output getNet]
  if {$net ne "NULL"} {
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set load [$term getInst]
      if {[dict exists $::holds [$load getName]]} {
        lappend holds [$load getName]
      } else {
        lappend others $load
      }
    }
    set port [expr {[llength [$net getBTerms]] > 0}]
  }
  return [list $holds $others $port]
}

# A chain is a tree of hold buffers, each driving the next, from a head whose
# input comes from some other cell or a port. A buffer of another name that
# a hold buffer drives and that drives hold buffers alone, such as the input
# buffer of a port, links two parts of one chain.
set fanout [dict create]
set links [dict create]
dict for {name inst} $holds {
  lassign [buffer_fanout $inst] hold_loads others port
  set outside $port
  foreach other $others {
    set other_name [$other getName]
    if {[regexp {^BUF} [[$other getMaster] getName]]} {
      lassign [buffer_fanout $other] link_loads link_others link_port
      if {[llength $link_loads] > 0 && [llength $link_others] == 0 && !$link_port} {
        dict set links $other_name $link_loads
        lappend hold_loads {*}$link_loads
        continue
      }
    }
    set outside 1
  }
  dict set fanout $name [list $hold_loads $outside]
}

set heads {}
dict for {name inst} $holds {
  lassign [buffer_terms $inst] input output
  set driver [net_driver [$input getNet]]
  if {![dict exists $holds $driver] && ![dict exists $links $driver]} {
    lappend heads $name
  }
}

set chain_of [dict create]
set chains [dict create]
foreach head [lsort -dictionary $heads] {
  set members {}
  set tails {}
  set queue [list $head]
  while {[llength $queue] > 0} {
    set queue [lassign $queue name]
    if {[dict exists $chain_of $name]} {
      continue
    }
    lappend members $name
    dict set chain_of $name $head
    lassign [dict get $fanout $name] loads outside
    if {$outside} {
      lappend tails $name
    }
    lappend queue {*}$loads
  }
  dict set chains $head [dict create members $members tails $tails]
}
if {[dict size $chain_of] != [dict size $holds]} {
  hold_fail "chains: [expr {[dict size $holds] - [dict size $chain_of]}] hold buffers belong to no chain (a loop of buffers)"
}
hold_note "chains: [dict size $chains] from [dict size $holds] buffers, [dict size $links] buffers of other names linking parts of chains"

# ============================================================================
# Parasitics and constraints
# ============================================================================

# Port budgets count from the mean clock arrival on the built tree, which
# wants parasitics first. A load that the SDC sets is only timed right once
# the SPEF is read again, so it is read twice.
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Removal and clock gate checks count, as at sign-off
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
hold_note "parasitics and constraints read at [hold_elapsed]"

# Reference register and mean arrival of each clock whose budgets count from
# the mean arrival
set references [dict create]
if {[array exists ::clock_arrival::chosen]} {
  foreach key [array names ::clock_arrival::chosen] {
    set comma [string first , $key]
    set clock [string range $key 0 [expr {$comma - 1}]]
    set pin [string range $key [expr {$comma + 1}] end]
    dict set references $clock [list $pin [mean_clock_arrival $clock]]
  }
}
foreach clock [lsort [dict keys $references]] {
  lassign [dict get $references $clock] pin mean
  hold_note [format "reference %-10s mean %6.1f ps, register %s" $clock $mean $pin]
}

# Derates as the constraints set them, for the OCV of the clock paths
set written [file join $out constraints_$mode.sdc]
write_sdc -no_timestamp $written
set derates [dict create]
set channel [open $written]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^set_timing_derate((?: -cell_delay| -net_delay)?) -(early|late) ([0-9.]+)$} $line -> kind side value]} {
    set kind [string trim $kind]
    if {$kind eq ""} {
      dict set derates cell_delay,$side $value
      dict set derates net_delay,$side $value
    } else {
      dict set derates [string range $kind 1 end],$side $value
    }
  }
}
close $channel
foreach side {early late} {
  foreach kind {cell_delay net_delay} {
    if {![dict exists $derates $kind,$side]} {
      hold_fail "constraints: no global $side derate on ${kind}s"
    }
  }
  if {[dict get $derates cell_delay,$side] != [dict get $derates net_delay,$side]} {
    hold_fail "constraints: $side derates of cells and nets differ, which the clock path OCV does not split"
  }
}
set early [dict get $derates cell_delay,early]
set late  [dict get $derates cell_delay,late]
hold_note "derates: early $early, late $late"

# ============================================================================
# Endpoints and startpoints
# ============================================================================

# Kind of a pin that ends or starts a chain's paths
proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set inst [$pin instance]
  set ref [get_property $inst ref_name]
  set name [get_property $pin lib_pin_name]
  if {$::lane_cell ne "" && $ref eq $::lane_cell} {
    return lane
  }
  foreach pattern $::memories {
    if {[string match $pattern $ref]} {
      return memory
    }
  }
  if {[string match ICG* $ref]} {
    return [expr {$name eq "SE" ? "scan_enable" : "gate"}]
  }
  switch -glob -- $name {
    SI           { return scan }
    SE           { return scan_enable }
    D            { return data }
    RESET* - SET* { return async }
  }
  if {[get_property $pin direction] eq "output"} {
    return register
  }
  if {[get_property $pin is_register_clock]} {
    return register
  }
  return unknown
}

# Clocks at the register or macro of a pin
proc pin_clocks {pin} {
  if {[get_property $pin is_port]} {
    return [lsort -unique [lmap clock [get_property $pin clock_domains] {get_name $clock}]]
  }
  set found {}
  foreach other [get_pins -of_objects [$pin instance]] {
    if {[get_property $other direction] eq "input" && [get_property $other is_register_clock]} {
      lappend found {*}[lmap clock [get_property $other clocks] {get_name $clock}]
    }
  }
  if {[llength $found] == 0} {
    set found [lmap clock [get_property $pin clock_domains] {get_name $clock}]
  }
  return [lsort -unique $found]
}

proc pin_owner {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  return [get_full_name [$pin instance]]
}

proc pin_facts {pin} {
  set name [get_full_name $pin]
  if {![dict exists $::facts $name]} {
    dict set ::facts $name [list [pin_kind $pin] [join [pin_clocks $pin] ,] [pin_owner $pin]]
  }
  return [dict get $::facts $name]
}
set facts [dict create]

# The start that stands for a chain: a port before a lane pin before a
# memory before a register, so that the chain is named after what it serves
set start_rank {port 0 lane 1 memory 2 register 3}

set endpoint_names [dict create]
set endpoint_pins {}
set chain_ends [dict create]
set chain_start [dict create]
dict for {head chain} $chains {
  set tail_pins {}
  foreach tail [dict get $chain tails] {
    lappend tail_pins {*}[get_pins -of_objects [get_cells $tail] -filter "direction == output"]
  }
  set ends {}
  if {[llength $tail_pins] > 0} {
    foreach pin [get_fanout -from $tail_pins -endpoints_only -flat -trace_arcs all] {
      set name [get_full_name $pin]
      if {![dict exists $endpoint_names $name]} {
        dict set endpoint_names $name 1
        lappend endpoint_pins $pin
        pin_facts $pin
      }
      lappend ends $name
    }
  }
  dict set chain_ends $head [lsort -unique $ends]

  set head_input [get_pins -of_objects [get_cells $head] -filter "direction == input"]
  set best ""
  foreach pin [get_fanin -to $head_input -startpoints_only -flat -trace_arcs all] {
    lassign [pin_facts $pin] kind
    if {$kind ni {port lane memory}} {
      set kind register
    }
    set candidate [list [dict get $start_rank $kind] [get_full_name $pin] $kind]
    if {$best eq "" || [lindex $candidate 0] < [lindex $best 0]} {
      set best $candidate
    }
  }
  if {$best eq ""} {
    dict set chain_start $head {}
  } else {
    lassign $best rank name kind
    lassign [dict get $facts $name] - clocks owner
    dict set chain_start $head [list $name $kind $clocks $owner]
  }
}
hold_note "endpoints served by the chains: [dict size $endpoint_names], found at [hold_elapsed]"

# ============================================================================
# Paths
# ============================================================================

# Delay of the hold buffers on a path, from the output of the cell before
# each run of them to the output of the last, and the chains passed
proc buffer_delay {end} {
  set drive ""
  set open 0
  set first 0.0
  set last 0.0
  set total 0.0
  set passed {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set arrival [get_property $point arrival]
    set is_port [get_property $pin is_port]
    set direction [get_property $pin direction]
    if {!$is_port && [regexp "^(${::prefix}\[0-9\]+)/" $name -> buffer] && [dict exists $::holds $buffer]} {
      if {$direction eq "output"} {
        if {!$open} {
          set first $drive
          set open 1
        }
        set last $arrival
        lappend passed [dict get $::chain_of $buffer]
      }
      continue
    }
    if {$open} {
      set total [expr {$total + $last - $first}]
      set open 0
    }
    if {($is_port && $direction eq "input") || (!$is_port && $direction eq "output")} {
      set drive $arrival
    }
  }
  return [list $total [lsort -unique $passed]]
}

# Rows of a path report: delay, time, edge and description
proc report_rows {end} {
  sta::redirect_string_begin
  sta::report_path_end $end
  set text [sta::redirect_string_end]
  set rows {}
  set section 0
  set slack ""
  foreach line [split $text "\n"] {
    if {[string trim $line] eq "" || [regexp {^-+$} [string trim $line]]} {
      continue
    }
    if {$section == 0} {
      if {[regexp {^\s*Delay\s+Time\s+Description\s*$} $line]} {
        set section 1
      }
      continue
    }
    if {![regexp {^\s*(?:(-?[0-9]+\.[0-9]+)\s+)?(-?[0-9]+\.[0-9]+)\s+(?:([\^v])\s+)?(\S.*?)\s*$} $line -> delay time edge description]} {
      hold_fail "report: unparsed line '$line' in the path to [get_full_name [get_property $end endpoint]]"
    }
    if {[regexp {^slack } $description]} {
      set slack $time
      break
    }
    lappend rows [list $delay $time $edge $description]
  }
  if {$slack eq ""} {
    hold_fail "report: no slack in the path to [get_full_name [get_property $end endpoint]]"
  }
  return [list $rows $slack]
}

# Clock figures of a path from its report: launch and capture clock arrival
# at the register (or reference) pins, clock reconvergence pessimism and the
# OCV on the clock paths past their common pin
proc path_clocks {end} {
  lassign [report_rows $end] rows slack
  set endpoint [get_full_name [get_property $end endpoint]]
  if {abs($slack - [get_property $end slack]) > 0.002} {
    hold_fail "report: slack $slack of the path to $endpoint differs from the timer's [get_property $end slack]"
  }
  set startpoint [get_full_name [get_property $end startpoint]]

  set launch {}
  set capture {}
  set section launch
  set launch_edge ""
  set capture_edge ""
  set launch_time ""
  set capture_time ""
  set started 0
  set crpr 0.0
  set required 0
  foreach row $rows {
    lassign $row delay time edge description
    if {$description eq "data arrival time"} {
      set section capture
      continue
    }
    if {$description eq "data required time"} {
      set required 1
      break
    }
    if {[regexp {^clock \S+ \((rise|fall) edge\)$} $description]} {
      set ${section}_edge $time
      continue
    }
    set pin ""
    regexp {^(\S+) \([^()]*\)$} $description -> pin
    if {$section eq "launch"} {
      if {$started} {
        continue
      }
      if {$pin eq $startpoint || $description eq "input external delay"} {
        set started 1
        continue
      }
      set launch_time $time
      if {$pin ne ""} {
        lappend launch [list $pin $time]
      }
    } else {
      switch -- $description {
        "clock uncertainty"             { continue }
        "clock reconvergence pessimism" { set crpr [expr {-$delay}]; continue }
      }
      if {[regexp {^(library|output external|clock gating)} $description]} {
        continue
      }
      set capture_time $time
      if {$pin ne ""} {
        lappend capture [list $pin $time]
      }
    }
  }
  if {!$started || !$required || $launch_edge eq "" || $capture_edge eq "" || $launch_time eq "" || $capture_time eq ""} {
    hold_fail "report: the path to $endpoint has no launch or capture clock section"
  }

  # Common pin of the two clock paths
  set common_launch $launch_edge
  set common_capture $capture_edge
  foreach one $launch two $capture {
    if {$one eq "" || $two eq "" || [lindex $one 0] ne [lindex $two 0]} {
      break
    }
    set common_launch [lindex $one 1]
    set common_capture [lindex $two 1]
  }

  # The launch clock is early. The capture clock is late, except where an
  # output delay counts from a reference pin, which the timer takes early.
  set capture_factor $::late
  if {[$end is_output_delay]} {
    set capture_factor $::early
  }
  set launch_ocv [expr {($launch_time - $common_launch) * (1.0 / $::early - 1.0)}]
  set capture_ocv [expr {($capture_time - $common_capture) * (1.0 - 1.0 / $capture_factor)}]
  set ocv [expr {$launch_ocv + $capture_ocv}]

  # Budget reference of a port
  set reference ""
  set start_pin [get_property $end startpoint]
  if {[get_property $start_pin is_port]} {
    set reference [clock_reference [get_property $end startpoint_clock] [lindex [lindex $launch end] 0]]
  } elseif {[get_property [get_property $end endpoint] is_port]} {
    set reference [clock_reference [get_property $end endpoint_clock] [lindex [lindex $capture end] 0]]
  }
  return [list [expr {$launch_time - $launch_edge}] [expr {$capture_time - $capture_edge}] $crpr $ocv $reference]
}

proc clock_reference {clock pin} {
  if {$clock in {"" NULL}} {
    return "none"
  }
  set name [get_name $clock]
  if {$pin eq ""} {
    return "$name pin"
  }
  if {[dict exists $::references $name] && [lindex [dict get $::references $name] 0] eq $pin} {
    return [format "%s mean %.1f" $name [lindex [dict get $::references $name] 1]]
  }
  return "$name at $pin"
}

set ends {}
if {[llength $endpoint_pins] > 0} {
  set ends [find_timing_paths -path_delay min -to $endpoint_pins -endpoint_path_count $path_count \
              -group_path_count 100000000 -unique_paths_to_endpoint]
}
hold_note "paths: [llength $ends] hold paths, up to $path_count to each endpoint, found at [hold_elapsed]"

sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 3
sta::set_report_path_no_split 1

# Worst path of each endpoint with its figures, and each path's slack less
# its hold buffer delay, which estimates the slack without the buffers
set worst [dict create]
set through [dict create]
foreach end $ends {
  set endpoint [get_full_name [get_property $end endpoint]]
  set slack [get_property $end slack]
  lassign [buffer_delay $end] delay passed
  set without [expr {$slack - $delay}]
  set start [get_property $end startpoint]
  if {![dict exists $worst $endpoint] || $slack < [lindex [dict get $worst $endpoint] 0]} {
    set launch_clock [get_property $end startpoint_clock]
    set capture_clock [get_property $end endpoint_clock]
    dict set worst $endpoint [list $slack $end \
      [expr {$launch_clock in {"" NULL} ? "-" : [get_name $launch_clock]}] \
      [expr {$capture_clock in {"" NULL} ? "-" : [get_name $capture_clock]}]]
  }
  foreach head $passed {
    set key "$head\t$endpoint"
    if {![dict exists $through $key] || $without < [lindex [dict get $through $key] 0]} {
      dict set through $key [list $without $delay $start]
    }
  }
}
foreach endpoint [dict keys $worst] {
  lassign [dict get $worst $endpoint] slack end launch_clock capture_clock
  dict set worst $endpoint [list $slack $launch_clock $capture_clock {*}[path_clocks $end]]
}
hold_note "path reports read at [hold_elapsed]"

# ============================================================================
# Classes
# ============================================================================

set interfaces {
  line_rx*  "line receive"
  line_tx*  "line transmit"
  sys_tx*   "system transmit"
  sys_rx*   "system receive"
  reg_*     "register bus"
  oh_*      "overhead"
  oduc_tx*  "ODUCn transmit"
  oduc_rx*  "ODUCn receive"
  apb_*     "APB"
  irq       "APB"
  *rst_n    "reset"
}

proc interface {port} {
  set base [regsub {\[.*$} $port {}]
  foreach {pattern name} $::interfaces {
    if {[string match $pattern $base]} {
      return $name
    }
  }
  return $base
}

# Class of a chain's path from its start to one endpoint, and the lane it
# enters or leaves
proc path_class {start_name start_kind start_clocks start_owner end_name} {
  lassign [dict get $::facts $end_name] end_kind end_clocks end_owner
  set base [regsub {^.*/} $end_name {}]
  set start_base [regsub {^.*/} $start_name {}]
  set lane ""
  if {$end_kind eq "lane"} {
    set lane $end_owner
  } elseif {$start_kind eq "lane"} {
    set lane $start_owner
  }
  set clock [expr {$end_clocks eq "" ? "unclocked" : $end_clocks}]

  if {$end_kind eq "scan_enable"} {
    return [list "scan enable" $lane]
  }
  if {$start_kind eq "port" && [string match scan_in* $start_name]} {
    return [list "scan inputs" $lane]
  }
  if {$end_kind eq "port" && [string match scan_out* $end_name]} {
    return [list "scan outputs" $lane]
  }
  if {$end_kind eq "lane" && [string match scan_in* $base]} {
    return [list "scan into lanes" $lane]
  }
  if {$start_kind eq "lane" && [string match scan_out* $start_base]} {
    return [list "scan out of lanes" $lane]
  }
  if {$end_kind eq "scan"} {
    return [list "scan shift, $clock" $lane]
  }
  if {$end_kind eq "unknown" || $start_kind eq "unknown" || $start_name eq ""} {
    return [list other $lane]
  }
  if {$end_kind eq "async"} {
    return [list "reset removal, $clock" $lane]
  }
  if {$start_kind eq "port"} {
    foreach pattern $::receive {
      if {[string match $pattern $start_name]} {
        return [list [expr {$end_kind eq "lane" ? "receive inputs to lanes" : "receive inputs"}] $lane]
      }
    }
    return [list "inputs, [interface $start_name]" $lane]
  }
  if {$end_kind eq "port"} {
    return [list "outputs, [interface $end_name]" $lane]
  }
  if {$end_kind eq "memory"} {
    if {$::deskew ne "" && [string match $::deskew $end_owner]} {
      return [list "deskew memories" $lane]
    }
    return [list "other memories" $lane]
  }
  if {$start_kind eq "lane" && $end_kind eq "lane"} {
    return [list "lane to lane" $lane]
  }
  if {$start_kind eq "lane"} {
    return [list "lane outputs to top registers" $lane]
  }
  if {$end_kind eq "lane"} {
    return [list "top registers to lane inputs" $lane]
  }
  if {$start_kind eq "memory"} {
    return [list "memory outputs" $lane]
  }
  set crossing 0
  foreach one [split $start_clocks ,] {
    if {$one ni [split $end_clocks ,]} {
      set crossing 1
    }
  }
  if {$crossing} {
    return [list "crossings into $clock" $lane]
  }
  if {$end_kind eq "gate"} {
    return [list "clock gate enables, $clock" $lane]
  }
  return [list "register to register, $clock" $lane]
}

# One row for each chain and endpoint: the class, how it was found (from a
# path through the chain or from the netlist alone) and this mode's figures
set pair_rows {}
dict for {head chain} $chains {
  set ends [dict get $chain_ends $head]
  if {[llength $ends] == 0} {
    lappend pair_rows [list $head - other "" netlist 0 - - - - - - - - - - - [llength [dict get $chain members]]]
    continue
  }
  foreach endpoint $ends {
    set key "$head\t$endpoint"
    if {[dict exists $through $key]} {
      lassign [dict get $through $key] without delay start_pin
      set start_name [get_full_name $start_pin]
      lassign [pin_facts $start_pin] start_kind start_clocks start_owner
      if {$start_kind ni {port lane memory}} {
        set start_kind register
      }
      set found path
    } else {
      set without ""
      set delay ""
      lassign [dict get $chain_start $head] start_name start_kind start_clocks start_owner
      set found netlist
    }
    lassign [path_class $start_name $start_kind $start_clocks $start_owner $endpoint] class lane
    if {[dict exists $worst $endpoint]} {
      lassign [dict get $worst $endpoint] slack launch_clock capture_clock launch capture crpr ocv reference
      if {$without eq ""} {
        set without $slack
        set delay 0.0
      }
      set timed 1
    } else {
      lassign {- - - - - - - - - -} slack launch_clock capture_clock launch capture crpr ocv reference without delay
      set timed 0
    }
    lappend pair_rows [list $head $endpoint $class $lane $found $timed $slack $without $delay \
                         $start_name $launch_clock $capture_clock $launch $capture $crpr $ocv \
                         [expr {$reference eq "" ? "-" : $reference}] [llength [dict get $chain members]]]
  }
}

set columns {chain endpoint class lane found timed slack without delay start launch_clock capture_clock
             launch capture crpr ocv reference buffers}
set table [file join $out pairs_$mode.tsv]
set channel [open $table w]
puts $channel [join $columns \t]
foreach row $pair_rows {
  puts $channel [join $row \t]
}
close $channel
hold_note "chain and endpoint pairs: [llength $pair_rows] in [file tail $table]"

if {$mode ne $main_mode} {
  hold_note "PASS hold classes $level $mode: [dict size $holds] buffers in [dict size $chains] chains, figures in [file tail $table]"
  exit 0
}

# ============================================================================
# Both modes
# ============================================================================

# The scan mode's session leaves its pairs beside this one's
set scan_table [file join $out pairs_$scan_mode.tsv]
if {![file isfile $scan_table]} {
  hold_fail "missing: $scan_table, which the $scan_mode session writes"
}
set scan_pairs [dict create]
set channel [open $scan_table]
set header [gets $channel]
if {$header ne [join $columns \t]} {
  hold_fail "report: $scan_table has the header '$header'"
}
while {[gets $channel line] >= 0} {
  set row [split $line \t]
  if {[llength $row] != [llength $columns]} {
    hold_fail "report: unparsed line '$line' in $scan_table"
  }
  dict set scan_pairs "[lindex $row 0]\t[lindex $row 1]" $row
}
close $channel

# Each pair takes its class from a path through its chain in the main mode,
# else in the scan mode, else from the netlist. A chain takes the class of
# its pair that needs the most delay.
set pairs [dict create]
foreach row $pair_rows {
  set key "[lindex $row 0]\t[lindex $row 1]"
  if {![dict exists $scan_pairs $key]} {
    hold_fail "report: pair [string map {\t { to }} $key] is missing from $scan_table"
  }
  set scan_row [dict get $scan_pairs $key]
  set class [lindex $row 2]
  set lane [lindex $row 3]
  if {[lindex $row 4] ne "path" && [lindex $scan_row 4] eq "path"} {
    set class [lindex $scan_row 2]
    set lane [lindex $scan_row 3]
  }
  dict set pairs $key [list $class $lane $row $scan_row]
}
if {[dict size $scan_pairs] != [dict size $pairs]} {
  hold_fail "report: $scan_table holds [dict size $scan_pairs] pairs, this mode [dict size $pairs]"
}

set chain_class [dict create]
dict for {key pair} $pairs {
  lassign $pair class lane row scan_row
  set head [lindex $row 0]
  set need ""
  foreach one [list $row $scan_row] {
    if {[lindex $one 5] == 1 && ($need eq "" || [lindex $one 7] < $need)} {
      set need [lindex $one 7]
    }
  }
  set rank [expr {$need eq "" ? 1e9 : $need}]
  if {![dict exists $chain_class $head] || $rank < [lindex [dict get $chain_class $head] 0]} {
    dict set chain_class $head [list $rank $class $lane]
  }
}

set buffer_table [file join $out buffers.tsv]
set buffer_channel [open $buffer_table w]
puts $buffer_channel [join {buffer master chain class} \t]
set chain_table [file join $out chains.tsv]
set channel [open $chain_table w]
puts $channel [join {chain class lane buffers endpoints start need} \t]
set buffers_by_class [dict create]
set chains_by_class [dict create]
set buffers_by_lane [dict create]
dict for {head chain} $chains {
  lassign [dict get $chain_class $head] rank class lane
  set count [llength [dict get $chain members]]
  dict incr buffers_by_class $class $count
  dict incr chains_by_class $class
  if {$lane ne ""} {
    dict incr buffers_by_lane "$class\t$lane" $count
  }
  foreach member [dict get $chain members] {
    puts $buffer_channel [join [list $member [[[dict get $holds $member] getMaster] getName] $head $class] \t]
  }
  puts $channel [join [list $head $class [expr {$lane eq "" ? "-" : $lane}] $count \
                         [llength [dict get $chain_ends $head]] [lindex [dict get $chain_start $head] 0] \
                         [expr {$rank == 1e9 ? "-" : [format %.1f $rank]}]] \t]
}
close $channel
close $buffer_channel

# ============================================================================
# Tables
# ============================================================================

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count == 0} {
    return ""
  }
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

proc figure {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.1f $value]
}

proc spread {values} {
  if {[llength $values] == 0} {
    return "-"
  }
  set sorted [lsort -real $values]
  return "[figure [lindex $sorted 0]]/[figure [median $sorted]]/[figure [lindex $sorted end]]"
}

# Figures of each class (or class and lane) in one mode, from the pairs of
# that class timed in that mode. Column 2 of a pair is this mode's row, 3
# the scan mode's.
proc class_figures {pairs column group_by_lane} {
  set groups [dict create]
  dict for {key pair} $pairs {
    lassign $pair class lane
    set row [lindex $pair $column]
    set group [expr {$group_by_lane ? "$class\t$lane" : $class}]
    if {$group_by_lane && $lane eq ""} {
      continue
    }
    dict lappend groups $group [lindex $row 1]
    if {[lindex $row 5] != 1} {
      continue
    }
    foreach {field index} {slack 6 without 7 delay 8 launch 12 capture 13 ocv 15} {
      dict lappend groups "$group\t$field" [lindex $row $index]
    }
    dict lappend groups "$group\treference" [lindex $row 16]
    dict lappend groups "$group\ttimed" [lindex $row 1]
  }
  return $groups
}

proc group_values {groups group field} {
  if {[dict exists $groups "$group\t$field"]} {
    return [dict get $groups "$group\t$field"]
  }
  return {}
}

proc class_tables {pairs column title classes} {
  set groups [class_figures $pairs $column 0]
  set lines {}
  lappend lines "" "$title" ""
  lappend lines [format "%-34s %7s %6s %9s %6s %8s %8s %8s %8s %8s" \
                   class buffers chains endpoints timed worst typical worst_wo typ_wo added]
  foreach class $classes {
    set endpoints [llength [lsort -unique [dict get $groups $class]]]
    set slacks [group_values $groups $class slack]
    set withouts [group_values $groups $class without]
    set timed [llength [lsort -unique [group_values $groups $class timed]]]
    set sorted [lsort -real $slacks]
    set sorted_without [lsort -real $withouts]
    lappend lines [format "%-34s %7d %6d %9d %6d %8s %8s %8s %8s %8s" $class \
                     [dict get $::buffers_by_class $class] [dict get $::chains_by_class $class] $endpoints $timed \
                     [figure [lindex $sorted 0]] [figure [median $sorted]] \
                     [figure [lindex $sorted_without 0]] [figure [median $sorted_without]] \
                     [figure [median [group_values $groups $class delay]]]]
  }
  lappend lines ""
  lappend lines [format "%-34s %-20s %-20s %-16s %s" class launch_min/med/max capture_min/med/max ocv_min/med/max reference]
  foreach class $classes {
    set references [lsort -unique [group_values $groups $class reference]]
    if {[llength $references] > 1} {
      set references [lsearch -all -inline -not -exact $references -]
    }
    lappend lines [format "%-34s %-20s %-20s %-16s %s" $class \
                     [spread [group_values $groups $class launch]] [spread [group_values $groups $class capture]] \
                     [spread [group_values $groups $class ocv]] [join $references {, }]]
  }
  return $lines
}

proc lane_table {pairs column title} {
  set groups [class_figures $pairs $column 1]
  set keys {}
  dict for {key value} $::buffers_by_lane {
    lappend keys $key
  }
  foreach key [dict keys $groups] {
    if {[llength [split $key \t]] == 2} {
      lappend keys $key
    }
  }
  set lines {}
  lappend lines "" "$title" ""
  lappend lines [format "%-30s %-8s %7s %9s %8s %8s %8s %8s" class lane buffers endpoints worst worst_wo launch capture]
  foreach key [lsort -unique $keys] {
    lassign [split $key \t] class lane
    set buffers [expr {[dict exists $::buffers_by_lane $key] ? [dict get $::buffers_by_lane $key] : 0}]
    set endpoints [expr {[dict exists $groups $key] ? [llength [lsort -unique [dict get $groups $key]]] : 0}]
    set slacks [lsort -real [group_values $groups $key slack]]
    set withouts [lsort -real [group_values $groups $key without]]
    lappend lines [format "%-30s %-8s %7d %9d %8s %8s %8s %8s" $class $lane $buffers $endpoints \
                     [figure [lindex $slacks 0]] [figure [lindex $withouts 0]] \
                     [figure [median [group_values $groups $key launch]]] \
                     [figure [median [group_values $groups $key capture]]]]
  }
  return $lines
}

# Classes in order of buffer count, other last. A class that only shares
# chains with others still gets a row for its endpoints.
dict for {key pair} $pairs {
  set class [lindex $pair 0]
  if {![dict exists $buffers_by_class $class]} {
    dict set buffers_by_class $class 0
    dict set chains_by_class $class 0
  }
}
set classes {}
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $buffers_by_class] {
  if {$class ne "other"} {
    lappend classes $class
  }
}
if {[dict exists $buffers_by_class other]} {
  lappend classes other
}

# The scan mode's table holds the scan classes and every class that has no
# path in the main mode
set main_groups [class_figures $pairs 2 0]
set scan_classes {}
foreach class $classes {
  if {[string match scan* $class] || [llength [group_values $main_groups $class slack]] == 0} {
    lappend scan_classes $class
  }
}

# Every path between the lanes and the top's own registers, with hold
# buffers or without, so that the lanes can be compared
proc bus_row {lane direction ends} {
  set slacks {}
  set withouts {}
  set launches {}
  set captures {}
  set buffered 0
  foreach end $ends {
    if {$direction eq "out"} {
      set kind [pin_kind [get_property $end endpoint]]
    } else {
      set kind [pin_kind [get_property $end startpoint]]
    }
    if {$kind ni {data gate register}} {
      continue
    }
    set slack [get_property $end slack]
    lassign [buffer_delay $end] delay
    if {$delay > 0} {
      incr buffered
    }
    lassign [path_clocks $end] launch capture
    lappend slacks $slack
    lappend withouts [expr {$slack - $delay}]
    lappend launches $launch
    lappend captures $capture
  }
  set slacks [lsort -real $slacks]
  set withouts [lsort -real $withouts]
  return [format "%-8s %-9s %9d %8d %8s %8s %8s %8s %8s" $lane $direction [llength $slacks] $buffered \
            [figure [lindex $slacks 0]] [figure [median $slacks]] [figure [lindex $withouts 0]] \
            [figure [median $launches]] [figure [median $captures]]]
}

proc bus_table {title} {
  set lines {}
  lappend lines "" $title ""
  lappend lines [format "%-8s %-9s %9s %8s %8s %8s %8s %8s %8s" lane direction endpoints buffered worst typical worst_wo launch capture]
  set lanes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::lane_cell} {
      lappend lanes [$inst getName]
    }
  }
  foreach lane [lsort -dictionary $lanes] {
    set cell [get_cells $lane]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set ends [find_timing_paths -path_delay min -from $outputs -group_path_count 100000000 -endpoint_path_count 1]
    lappend lines [bus_row $lane out $ends]
    set ends [find_timing_paths -path_delay min -to $inputs -group_path_count 100000000 -endpoint_path_count 1]
    lappend lines [bus_row $lane in $ends]
  }
  return $lines
}

set lines {}
lappend lines "==== $level: [dict size $holds] hold buffers in [dict size $chains] chains, [dict size $endpoint_names] endpoints, $corner corner"
foreach clock [lsort [dict keys $references]] {
  lassign [dict get $references $clock] pin mean
  lappend lines [format "reference %-10s mean %6.1f ps, register %s" $clock $mean $pin]
}
lappend lines {*}[class_tables $pairs 2 "---- $main_mode mode (buffers by chain class, figures in ps over the class's endpoints)" $classes]
lappend lines {*}[class_tables $pairs 3 "---- $scan_mode mode, scan classes and classes without a $main_mode path" $scan_classes]
if {[dict size $buffers_by_lane] > 0} {
  lappend lines {*}[lane_table $pairs 2 "---- $main_mode mode by lane"]
}
if {$lane_cell ne ""} {
  lappend lines {*}[bus_table "---- $main_mode mode, every path from a lane to a top register (out) and from a top register to a lane (in)"]
}

set other [expr {[dict exists $buffers_by_class other] ? [dict get $buffers_by_class other] : 0}]
set share [expr {100.0 * $other / [dict size $holds]}]
lappend lines ""
set verdict [format "%d buffers in %d classes, other %d (%.1f%%, at most %s%%)" \
               [dict size $holds] [llength $classes] $other $share $other_limit]
if {$share > $other_limit} {
  lappend lines "FAIL hold classes $level: $verdict"
} else {
  lappend lines "PASS hold classes $level: $verdict"
}

set channel [open [file join $out classes.txt] w]
puts $channel [join $lines "\n"]
close $channel
foreach line $lines {
  hold_note $line
}
hold_note "finished at [hold_elapsed]"
if {$share > $other_limit} {
  exit 1
}
