# ============================================================================
# gray_report.tcl : delay and spread of every Gray pointer bus
# ============================================================================

set delay_bound  600.0
set spread_bound 150.0

foreach name {FLAT_OUT GRAY_CLOCKS GRAY_BANKS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL setting: $name is not set"
    exit 1
  }
}
set expected_banks $::env(GRAY_BANKS)
if {![string is integer -strict $expected_banks] || $expected_banks < 1} {
  puts "FAIL setting: GRAY_BANKS is '$expected_banks', not a bank count"
  exit 1
}

# ============================================================================
# Clocks
# ============================================================================

# The mode's constraints are left out, because they give each clock its own
# period and remove hold across the crossings, which leaves no early path
# into a synchronizer. Every clock here gets one period and launch edge, so
# each crossing is timed as a plain path and every arrival counts from the
# same edge at 0. The file takes the place of the mode SDC in the flat read.
set gray_sdc [file join $::env(FLAT_OUT) gray_clocks.sdc]
file mkdir $::env(FLAT_OUT)
set channel [open $gray_sdc w]
foreach clock $::env(GRAY_CLOCKS) {
  puts $channel "create_clock -name $clock -period 1216.0 \[get_ports $clock\]"
}
puts $channel {
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05}
close $channel
set ::env(FLAT_SDC) $gray_sdc

source [file join [file dirname [info script]] flat_design.tcl]

# A test case can change the design before it is measured
if {[info exists ::env(GRAY_EXTRA)] && $::env(GRAY_EXTRA) ne ""} {
  if {![file isfile $::env(GRAY_EXTRA)]} {
    flat_note "FAIL missing: $::env(GRAY_EXTRA)"
    exit 1
  }
  if {[catch {source $::env(GRAY_EXTRA)} message]} {
    flat_note "FAIL $::env(GRAY_EXTRA): $message"
    exit 1
  }
  flat_note "changed by $::env(GRAY_EXTRA)"
}

# ============================================================================
# Banks
# ============================================================================

set banks [dict create]
foreach pin [get_pins -hierarchical -quiet {*.g_bit*.u_sync.stage1*/D}] {
  set name [get_full_name $pin]
  dict lappend banks [string range $name 0 [expr {[string first ".g_bit" $name] - 1}]] $pin
}
set failures {}
if {[dict size $banks] != $expected_banks} {
  lappend failures "$design holds [dict size $banks] Gray banks, $expected_banks expected"
}

# ============================================================================
# Bits
# ============================================================================

# Latest and earliest arrival of one bit from its foreign source flop, with
# the source clock latency, and the delay without it. A bit without exactly
# one foreign source gives an error and its reason.
proc bit_timing {pin} {
  set name [get_full_name $pin]
  set capture [lindex [find_timing_paths -to $pin -path_delay max] 0]
  if {$capture eq ""} {
    return [list error "no path reaches $name"]
  }
  set capture_clock [get_name [get_property $capture endpoint_clock]]
  set foreign {}
  foreach clock [all_clocks] {
    if {[get_name $clock] ne $capture_clock} {
      lappend foreign $clock
    }
  }

  # Paths are ordered by slack, and setup and hold times differ between a
  # rising and a falling bit, so every path's arrival is compared
  set sources {}
  set late -1e30
  foreach path [find_timing_paths -from $foreign -to $pin -path_delay max -endpoint_path_count 20] {
    set start [get_property $path startpoint]
    set flop  [get_full_name [get_cells -of_objects $start]]
    if {$flop ni $sources} {
      lappend sources $flop
    }
    if {[get_property $path arrival] > $late} {
      set late         [get_property $path arrival]
      set source_clock [get_name [get_property $path startpoint_clock]]
    }
  }
  if {[llength $sources] == 0} {
    return [list error "no foreign source reaches $name"]
  }
  if {[llength $sources] > 1} {
    return [list error "$name has [llength $sources] foreign sources: $sources"]
  }

  set early 1e30
  foreach path [find_timing_paths -from $start -to $pin -path_delay min -endpoint_path_count 20] {
    set early [expr {min($early, [get_property $path arrival])}]
  }
  if {$early > 1e20} {
    return [list error "no early path from [lindex $sources 0] to $name"]
  }

  # The path starts at the source flop's output, so the source clock latency
  # is read at its clock pin
  set clock_pins {}
  foreach flop_pin [get_pins -of_objects [get_cells -of_objects $start]] {
    if {[get_property $flop_pin is_register_clock]} {
      lappend clock_pins $flop_pin
    }
  }
  if {[llength $clock_pins] != 1} {
    return [list error "[lindex $sources 0] has [llength $clock_pins] clock pins"]
  }
  set latency [get_property [lindex $clock_pins 0] arrival_max_rise]
  if {![string is double -strict $latency] || abs($latency) > 1e20} {
    return [list error "no clock arrives at [lindex $sources 0]"]
  }

  dict create late $late early $early delay [expr {$late - $latency}] clock $source_clock \
    source [lindex $sources 0] sync [get_full_name [get_cells -of_objects $pin]]
}

set rows {}
dict for {bank pins} $banks {
  set bits {}
  foreach pin $pins {
    set timing [bit_timing $pin]
    if {[lindex $timing 0] eq "error"} {
      lappend failures [lindex $timing 1]
      continue
    }
    lappend bits $timing
    puts [format "bit %s from %s: late %.1f ps, early %.1f ps, delay %.1f ps" [get_full_name $pin] \
            [dict get $timing source] [dict get $timing late] [dict get $timing early] [dict get $timing delay]]
  }
  if {[llength $bits] != [llength $pins] || [llength $bits] < 2} {
    lappend failures "$bank: [llength $bits] of [llength $pins] bits timed"
    lappend rows [list $bank [llength $pins] - - - - - FAIL]
    continue
  }

  # The spread pairs the latest arrival of each bit with the earliest of
  # every other bit of the bank
  set worst  [lindex $bits 0]
  set spread -1e30
  foreach bit $bits {
    if {[dict get $bit delay] > [dict get $worst delay]} {
      set worst $bit
    }
    foreach other $bits {
      if {$other ne $bit} {
        set spread [expr {max($spread, [dict get $bit late] - [dict get $other early])}]
      }
    }
  }
  set clocks {}
  foreach bit $bits {
    lappend clocks [dict get $bit clock]
  }
  if {[llength [lsort -unique $clocks]] > 1} {
    lappend failures "$bank: bits launched by several clocks ([lsort -unique $clocks])"
  }

  set delay   [dict get $worst delay]
  set verdict pass
  if {$delay > $delay_bound || $spread > $spread_bound} {
    set verdict FAIL
    lappend failures [format "%s: delay %.1f ps, spread %.1f ps" $bank $delay $spread]
  }
  lappend rows [list $bank [llength $bits] [dict get $worst clock] [dict get $worst source] \
                  [string range [dict get $worst sync] [string length $bank.] end] \
                  [format %.1f $delay] [format %.1f $spread] $verdict]
}

# ============================================================================
# Report
# ============================================================================

set header {level corner bank bits clock source_flop first_stage delay_ps spread_ps verdict}
set widths {}
foreach column $header {
  lappend widths [string length $column]
}
foreach row $rows {
  set index 0
  foreach field [concat [list $design $corner] $row] {
    lset widths $index [expr {max([lindex $widths $index], [string length $field])}]
    incr index
  }
}
set line ""
foreach width $widths align {- - - "" - - - "" "" -} {
  append line "%${align}${width}s  "
}
flat_note ""
flat_note [string trimright [format $line {*}$header]]
foreach row $rows {
  flat_note [string trimright [format $line $design $corner {*}$row]]
}
flat_note ""

foreach failure $failures {
  flat_note "FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
flat_note "PASS gray $design $corner: [llength $rows] buses within $delay_bound ps delay and $spread_bound ps spread"
