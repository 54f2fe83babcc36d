# ============================================================================
# write_standalone_sdc.tcl : mode constraints resolved on the routed layout
# ============================================================================

proc setting {name {may_be_empty 0}} {
  if {![info exists ::env($name)] || (!$may_be_empty && [string trim $::env($name)] eq "")} {
    puts "FAIL setting: $name is not set"
    exit 1
  }
  return $::env($name)
}

set design      [setting SDC_DESIGN]
set mode        [setting SDC_MODE]
set corner      [setting SDC_CORNER]
set cell_libs   [setting SDC_LIBS]
set macro_libs  [setting SDC_MACRO_LIBS 1]
set netlist     [setting SDC_NETLIST]
set spef        [setting SDC_SPEF]
set source_sdcs [setting SDC_SOURCE]
set out         [setting SDC_OUT]
set target      [setting SDC_TARGET]
set build_root  [setting SDC_BUILD_ROOT 1]
set dump        [expr {[info exists ::env(SDC_DUMP)] ? $::env(SDC_DUMP) : ""}]

set missing 0
foreach file [concat $cell_libs $macro_libs $netlist $spef $source_sdcs] {
  if {![file isfile $file] || [file size $file] == 0} {
    puts "FAIL missing: $file"
    set missing 1
  }
}
if {$missing} {
  exit 1
}

# ============================================================================
# Design and parasitics
# ============================================================================

foreach lib [concat $cell_libs $macro_libs] {
  read_liberty $lib
}
read_verilog $netlist
link_design $design
read_spef $spef

# ============================================================================
# Recording
# ============================================================================

# Every constraint command that the mode files run is recorded with its
# resolved words and the file line it came from, then passed on. Object
# queries are recorded too, so that a list of objects can be written back
# as the query that found it.
namespace eval ::standalone {
  variable script     [file normalize [info script]]
  variable sdc_dirs   {}
  variable recording  0
  variable verifying  0
  variable records    {}
  variable queries    [dict create]
  variable handle     {^_[0-9a-f]+_p_([A-Za-z]+)$}
}

foreach sdc $source_sdcs {
  lappend ::standalone::sdc_dirs [file dirname [file normalize $sdc]]
}

set constraint_commands {
  create_clock create_generated_clock group_path set_clock_gating_check set_clock_groups
  set_clock_latency set_clock_sense set_sense set_clock_transition set_clock_uncertainty
  set_data_check set_disable_timing set_false_path set_ideal_latency set_ideal_network
  set_ideal_transition set_input_delay set_output_delay set_max_delay set_min_delay
  set_max_time_borrow set_min_pulse_width set_multicycle_path set_propagated_clock
  unset_propagated_clock set_case_analysis set_logic_dc set_logic_one set_logic_zero
  set_drive set_driving_cell set_fanout_load set_input_transition set_load set_max_area
  set_max_capacitance set_max_fanout set_max_transition set_min_capacitance
  set_operating_conditions set_port_fanout_number set_resistance set_timing_derate
  set_voltage set_wire_load_min_block_size set_wire_load_mode set_wire_load_model
  set_wire_load_selection_group set_assigned_delay set_assigned_check
  set_assigned_transition set_annotated_delay set_annotated_check
  unset_case_analysis unset_clock_latency unset_clock_transition unset_clock_uncertainty
  unset_data_check unset_disable_timing unset_input_delay unset_output_delay
  unset_path_exceptions unset_timing_derate
}
set query_commands {
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins get_libs
  all_inputs all_outputs all_clocks all_registers
}

# Exceptions keep the comment above them in every loop pass
set exception_commands {
  set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis
  set_disable_timing set_clock_groups set_data_check group_path set_logic_zero
  set_logic_one set_logic_dc set_sense set_clock_sense
}
set clock_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_clock_sense
}

# File and line of the innermost constraint file on the call stack, and
# whether a file of another folder (the helper) stands between
proc ::standalone::origin {} {
  variable script
  variable sdc_dirs
  set inside_other 0
  for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] ne "source" || ![dict exists $frame file]} {
      continue
    }
    set file [file normalize [dict get $frame file]]
    if {$file eq $script} {
      continue
    }
    if {[file dirname $file] in $sdc_dirs} {
      return [list $file [dict get $frame line] $inside_other]
    }
    set inside_other 1
  }
  return {}
}

proc ::standalone::quote {word} {
  if {[regexp {^[-A-Za-z0-9_.*/]+$} $word]} {
    return $word
  }
  return [list $word]
}

proc ::standalone::number {value} {
  if {[string is integer -strict $value]} {
    return $value
  }
  set text [string trimright [format %.6f $value] 0]
  if {[string index $text end] eq "."} {
    append text 0
  }
  # A computed value such as 0.55 * 888.9 is written with six decimals where
  # they give it to 1e-12 of itself, and in full otherwise
  if {abs($text - $value) > 1e-12 * max(1.0, abs($value))} {
    return [expr {double($value)}]
  }
  return $text
}

proc ::standalone::is_objects {word} {
  variable handle
  if {[catch {llength $word} count] || $count == 0} {
    return 0
  }
  foreach item $word {
    if {![regexp $handle $item]} {
      return 0
    }
  }
  return 1
}

# Names in a braced list, broken over lines where long
proc ::standalone::name_list {names} {
  set text [join $names " "]
  if {[string length $text] <= 72} {
    return "{$text}"
  }
  set lines {}
  set line ""
  foreach name $names {
    if {$line ne "" && [string length "$line $name"] > 72} {
      lappend lines $line
      set line $name
    } else {
      set line [string trim "$line $name"]
    }
  }
  lappend lines $line
  return "{\n    [join $lines "\n    "]\n  }"
}

proc ::standalone::expand {objects} {
  variable handle
  set getter {Port get_ports Pin get_pins Clock get_clocks Instance get_cells Net get_nets
              LibertyCell get_lib_cells LibertyPort get_lib_pins LibertyLibrary get_libs}
  set groups [dict create]
  foreach object $objects {
    regexp $handle $object -> type
    if {![dict exists $getter $type]} {
      error "standalone: no query for objects of type $type"
    }
    set name [expr {$type eq "Clock" ? [get_name $object] : [get_full_name $object]}]
    dict lappend groups $type $name
  }
  set parts {}
  dict for {type names} $groups {
    lappend parts "\[[dict get $getter $type] [name_list [lsort -dictionary -unique $names]]\]"
  }
  if {[llength $parts] == 1} {
    return [lindex $parts 0]
  }
  return "\[list [join $parts " "]\]"
}

# A word as it is written: objects as their query, numbers in full
proc ::standalone::render {word} {
  variable queries
  variable verifying
  if {[is_objects $word]} {
    if {[dict exists $queries $word]} {
      set text [dict get $queries $word]
    } else {
      set text [expand $word]
    }
    set verifying 1
    set found [uplevel #0 [list subst $text]]
    set verifying 0
    if {[lsort -unique $found] ne [lsort -unique $word]} {
      error "standalone: $text does not find the objects the constraint was given"
    }
    return $text
  }
  if {[string match -* $word] && ![string is double -strict $word]} {
    return $word
  }
  if {[string is double -strict $word]} {
    return [number $word]
  }
  if {![catch {llength $word} count] && $count > 1} {
    set numbers 1
    foreach item $word {
      if {![string is double -strict $item]} {
        set numbers 0
      }
    }
    if {$numbers} {
      return "{[join [lmap item $word {number $item}] " "]}"
    }
  }
  return [quote $word]
}

proc ::standalone::constraint {command args} {
  variable recording
  if {$recording} {
    set where [origin]
    if {$where eq ""} {
      error "standalone: $command ran outside the constraint files"
    }
    lassign $where file line helper
    set words [lmap word $args {render $word}]
    variable records
    lappend records [dict create command $command words $words file $file line $line helper $helper \
                       objects [lmap word $args {expr {[is_objects $word] ? $word : ""}}]]
  }
  uplevel 1 [list ::standalone::real::$command {*}$args]
}

proc ::standalone::query {command args} {
  variable recording
  variable verifying
  variable handle
  set result [uplevel 1 [list ::standalone::real::$command {*}$args]]
  if {$recording && !$verifying && [is_objects $result]} {
    set where [origin]
    set plain 1
    foreach word $args {
      if {[regexp $handle [lindex $word 0]]} {
        set plain 0
      }
    }
    if {$where ne "" && ![lindex $where 2] && $plain} {
      variable queries
      dict set queries $result "\[[join [concat $command [lmap word $args {quote $word}]] " "]\]"
    }
  }
  return $result
}

namespace eval ::standalone::real {}
foreach command [concat $constraint_commands $query_commands] {
  if {[info commands ::$command] eq ""} {
    continue
  }
  rename ::$command ::standalone::real::$command
  set handler [expr {$command in $query_commands ? "query" : "constraint"}]
  interp alias {} ::$command {} ::standalone::$handler $command
}

# ============================================================================
# Mode constraints, read as the flow reads them on the built tree
# ============================================================================

set ::clock_tree_built 1
set ::standalone::recording 1
foreach sdc $source_sdcs {
  uplevel #0 [list source $sdc]
}
set ::standalone::recording 0
puts "recorded [llength $::standalone::records] constraints from $source_sdcs"

# Every kind of constraint that the timer now holds must have been recorded.
# The timer's own dump stays where SDC_DUMP names a file, for comparison.
file mkdir [file dirname $out]
set keep_dump [expr {$dump ne ""}]
if {!$keep_dump} {
  set dump [file rootname $out].dump
}
write_sdc -digits 6 $dump
set channel [open $dump]
set held {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^([a-z_]+)\s} $line -> word]} {
    lappend held $word
  }
}
close $channel
set held [lsort -unique $held]
if {!$keep_dump} {
  file delete $dump
}
set seen [lsort -unique [lmap record $::standalone::records {dict get $record command}]]
foreach command $held {
  if {$command ni [concat $seen current_design set_propagated_clock]} {
    puts "FAIL record: the timer holds $command constraints that were not recorded"
    exit 1
  }
}

# ============================================================================
# Comments of the source files
# ============================================================================

# Lines of each file, and the paragraph (run of non-blank lines) of each line
proc ::standalone::load {file} {
  variable text
  variable paragraph
  variable bounds
  if {[info exists text($file)]} {
    return
  }
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set text($file) [linsert $lines 0 ""]
  set number 0
  set start 0
  foreach line $lines {
    incr number
    if {[string trim $line] eq ""} {
      set paragraph($file,$number) 0
      set start 0
      continue
    }
    if {$start == 0} {
      set start $number
    }
    set paragraph($file,$number) $start
    set bounds($file,$start) $number
  }
}

proc ::standalone::line {file number} {
  variable text
  string trim [lindex $text($file) $number]
}

proc ::standalone::is_comment {file number} {
  string match "#*" [line $file $number]
}

proc ::standalone::is_ruler {file number} {
  regexp {^# *(=|-){8,}} [line $file $number]
}

proc ::standalone::comment_lines {file first last} {
  set lines {}
  for {set number $first} {$number <= $last} {incr number} {
    if {[is_comment $file $number]} {
      lappend lines [line $file $number]
    }
  }
  return $lines
}

# Kind of the paragraph that starts at a line: banner, title, skip or notes
proc ::standalone::kind {file start traced} {
  variable bounds
  set end $bounds($file,$start)
  if {$start == 1 && [is_ruler $file 1]} {
    return banner
  }
  set code 0
  set branch 0
  set comments 0
  set used 0
  for {set number $start} {$number <= $end} {incr number} {
    if {[is_comment $file $number]} {
      incr comments
      continue
    }
    incr code
    if {[regexp {^(if|foreach|for|while|switch)\M} [line $file $number]]} {
      set branch 1
    }
    if {[dict exists $traced $file,$number]} {
      set used 1
    }
  }
  if {$code == 0 && [is_ruler $file $start] && [is_ruler $file $end]} {
    return title
  }
  # Comments on code that did not run in this mode are left out
  if {$comments == 0 || ($branch && !$used)} {
    return skip
  }
  return notes
}

# ============================================================================
# Standalone constraints
# ============================================================================

set traced [dict create]
foreach record $::standalone::records {
  dict set traced [dict get $record file],[dict get $record line] 1
  ::standalone::load [dict get $record file]
}

# Clocks that the budget helper propagated, and the reference pin of each
# clock, go into one note after the clock definitions
set propagated {}
set references [dict create]
set last_clock -1
set first_helper -1
set index 0
foreach record $::standalone::records {
  set command [dict get $record command]
  if {[dict get $record helper]} {
    if {$command ne "set_propagated_clock"} {
      puts "FAIL record: the budget helper ran $command, which is not written"
      exit 1
    }
    foreach clock [lindex [dict get $record objects] 0] {
      lappend propagated [get_name $clock]
    }
    if {$first_helper < 0} {
      set first_helper $index
    }
  } elseif {$command in $clock_commands && $first_helper < 0} {
    set last_clock $index
  } elseif {$command in {create_clock create_generated_clock} && $first_helper >= 0} {
    puts "FAIL record: a clock is created after the first port budget, so its propagation has no place"
    exit 1
  }
  set words [dict get $record words]
  set at [lsearch -exact $words -reference_pin]
  if {$at >= 0} {
    set clock [lindex $words [lsearch -exact $words -clock]+1]
    dict set references [list $clock [lindex $words $at+1]] 1
  }
  incr index
}

set level_words {ohp_lane "lane partition" hochtor_ohp "top level"}
set mode_words  {func "functional mode" shift "scan shift mode"}
set level_text  [expr {[dict exists $level_words $design] ? [dict get $level_words $design] : $design}]
set mode_text   [expr {[dict exists $mode_words $mode] ? [dict get $mode_words $mode] : "$mode mode"}]
set rule        "# [string repeat = 76]"

# Text broken into comment lines of at most 78 characters
proc comment_block {text} {
  set lines {}
  set line "#"
  foreach word [split $text " "] {
    if {$word eq ""} {
      continue
    }
    if {$line ne "#" && [string length "$line $word"] > 78} {
      lappend lines $line
      set line "#"
    }
    append line " $word"
  }
  lappend lines $line
  return $lines
}

# A file in the build folder is named under build/, wherever BUILD points,
# so that a rebuilt file equals the committed one
proc shown {path} {
  set root [string trimright $::build_root /]
  if {$root ne "" && [string first $root/ $path] == 0} {
    return build/[string range $path [string length $root/] end]
  }
  return $path
}

set output {}
lappend output $rule "# [file tail $out] : $level_text, $mode_text, $corner corner" $rule
lappend output {*}[comment_block "Generated by scripts/write_standalone_sdc.tcl (make $target)\
  from [join $source_sdcs ", "] on the routed layout [shown $netlist]. Edit the source\
  constraints and write this file again. Units are ps and fF."]
lappend output "#" "# Parasitics, $corner corner: [shown $spef]"
lappend output "" "set_units -time ps -capacitance fF"

proc blank {} {
  upvar output output
  if {[lindex $output end] ne ""} {
    lappend output ""
  }
}

set reached [dict create]
set previous {}
set index 0
foreach record $::standalone::records {
  set file    [dict get $record file]
  set number  [dict get $record line]
  set command [dict get $record command]
  set start   $::standalone::paragraph($file,$number)

  if {[dict get $record helper]} {
    incr index
    continue
  }

  set done [expr {[dict exists $reached $file] ? [dict get $reached $file] : 0}]
  if {$number > $done} {
    # Titles and notes between the last line written and this one
    set title {}
    set from [expr {$done + 1}]
    while {$from < $start} {
      set first $::standalone::paragraph($file,$from)
      if {$first == 0} {
        incr from
        continue
      }
      set end $::standalone::bounds($file,$first)
      # The rest of the paragraph of the last line written
      if {$first != $from} {
        set from [expr {$end + 1}]
        continue
      }
      switch [::standalone::kind $file $from $traced] {
        title {
          set title [::standalone::comment_lines $file $from $end]
        }
        notes {
          if {$title ne ""} {
            blank
            lappend output {*}$title ""
            set title {}
          }
          blank
          lappend output {*}[::standalone::comment_lines $file $from $end]
          set previous notes
        }
      }
      set from [expr {$end + 1}]
    }
    if {$title ne ""} {
      blank
      lappend output {*}$title ""
    }
    set notes [::standalone::comment_lines $file [expr {max($start, $from)}] [expr {$number - 1}]]
    if {$previous ne "$file $start" && ($notes ne "" || $previous ne "notes")} {
      blank
    }
    lappend output {*}$notes
    dict set reached $file $number
  } elseif {$command in $exception_commands} {
    # A later pass of a loop: the comment right above the exception again
    set above {}
    for {set line [expr {$number - 1}]} {$line >= $start} {incr line -1} {
      if {![::standalone::is_comment $file $line]} {
        break
      }
      set above [linsert $above 0 $line]
    }
    set notes {}
    foreach line $above {
      if {![::standalone::is_ruler $file $line]} {
        lappend notes [::standalone::line $file $line]
      }
    }
    if {$notes ne "" && $previous ne "$file $start"} {
      blank
    }
    lappend output {*}$notes
  }
  lappend output [join [concat $command [dict get $record words]] " "]
  set previous "$file $start"

  if {$index == $last_clock && [llength $propagated] > 0} {
    blank
    lappend output "# The port budgets count from register clock pins of the built tree, so" \
                   "# every clock is propagated. Each clock's budgets refer to the register" \
                   "# nearest its mean clock arrival with the parasitics named above:"
    foreach key [lsort [dict keys $references]] {
      lassign $key clock pin
      if {![regexp {\{(.*)\}} $pin -> name]} {
        set name $pin
      }
      lappend output [format "#   %-10s %s" $clock [string trim $name]]
    }
    lappend output "set_propagated_clock [::standalone::expand [lmap name [lsort -unique $propagated] {get_clocks $name}]]"
    set previous {}
  }
  incr index
}

if {[llength $propagated] > 0 && $last_clock < 0} {
  puts "FAIL record: clocks were propagated before any clock was created"
  exit 1
}

set channel [open $out.tmp w]
puts $channel [join $output "\n"]
close $channel
file rename -force $out.tmp $out
puts "wrote $out: [llength $::standalone::records] constraints, reference pins [dict keys $references]"
