# ============================================================================
# macros.tcl : lane partitions and corner memories of the top
# ============================================================================

proc instances_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc fix_macro { name x y orientation } {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# ============================================================================
# Lanes
# ============================================================================

# Lanes 0-4 line the south leg from the corner eastward, 5-7 the west leg
# northward. All stay R0, because ASAP7's one-direction layers forbid rotation.
# Origins sit on the 48 nm M5 track grid so that lane pins land on tracks.
set lanes [instances_of ohp_lane]
if {[llength $lanes] != 8} {
  utl::error FLW 1 "expected 8 ohp_lane instances, found [llength $lanes]"
}

set south_x0    104.016
set south_pitch 84.0
set south_y     10.0
set west_x      10.032
set west_y0     122.0
set west_pitch  100.0

foreach name $lanes {
  regexp {(\d+)$} $name -> lane
  if {$lane < 5} {
    fix_macro $name [expr {$south_x0 + $lane * $south_pitch}] $south_y R0
  } else {
    fix_macro $name $west_x [expr {$west_y0 + ($lane - 5) * $west_pitch}] R0
  }
}

# ============================================================================
# Deskew memories
# ============================================================================

# Every pin of fakeregfile_128x64 is on its west edge, on M4. Memory origins
# sit on the 48 nm M4 track grid in y. Each lane's two macros
# face each other across a shared pin channel: the low half is mirrored (MY)
# to the left of the channel, the high half stays R0 to the right.
set deskew [instances_of fakeregfile_128x64]
if {[llength $deskew] != 16} {
  utl::error FLW 2 "expected 16 fakeregfile_128x64 instances, found [llength $deskew]"
}

set deskew_width   8.36
set pin_channel    5.8
set pair_width     [expr {2 * $deskew_width + $pin_channel}]
set row_top_y      76.032
set row_middle_y   39.024
set row_bottom_y   2.016
set corner_right   101.5

# Pair slot of each lane: the far lanes 4 and 7 take the slots nearest the
# inner corner, lanes 0 and 1 the bottom row beside lane 0
set slot_x(4) [expr {$corner_right - 1 * $pair_width}] ; set slot_y(4) $row_top_y
set slot_x(7) [expr {$corner_right - 2 * $pair_width}] ; set slot_y(7) $row_top_y
set slot_x(6) [expr {$corner_right - 3 * $pair_width}] ; set slot_y(6) $row_top_y
set slot_x(5) [expr {$corner_right - 4 * $pair_width}] ; set slot_y(5) $row_top_y
set slot_x(3) [expr {$corner_right - 1 * $pair_width}] ; set slot_y(3) $row_middle_y
set slot_x(2) [expr {$corner_right - 2 * $pair_width}] ; set slot_y(2) $row_middle_y
set slot_x(1) [expr {$corner_right - 1 * $pair_width}] ; set slot_y(1) $row_bottom_y
set slot_x(0) [expr {$corner_right - 2 * $pair_width}] ; set slot_y(0) $row_bottom_y

# The lane is the first number in a macro's name, the half is low or high
foreach name $deskew {
  if {![regexp {(\d+)} $name -> lane] || ![regexp {(low|high)} $name -> half]} {
    utl::error FLW 4 "$name: lane or half not found in the name"
  }
  set pair_of($lane,$half) $name
}
for {set lane 0} {$lane < 8} {incr lane} {
  if {![info exists pair_of($lane,low)] || ![info exists pair_of($lane,high)]} {
    utl::error FLW 5 "lane $lane lacks a deskew macro"
  }
  fix_macro $pair_of($lane,low)  $slot_x($lane) $slot_y($lane) MY
  fix_macro $pair_of($lane,high) [expr {$slot_x($lane) + $deskew_width + $pin_channel}] $slot_y($lane) R0
}

# ============================================================================
# Trace and GCC0 memories
# ============================================================================

# The trace memory takes the southwest corner with its pins turned east. The
# first GCC0 memory faces it across a channel on the south edge, the second
# stands on the west edge above it with its pins turned east.
set trace [instances_of fakeram7_64x256]
set gcc0  [instances_of fakeram7_256x32]
if {[llength $trace] != 1 || [llength $gcc0] != 2} {
  utl::error FLW 3 "expected 1 fakeram7_64x256 and 2 fakeram7_256x32 instances"
}

fix_macro [lindex $trace 0] 0.5  0.48   MY
fix_macro [lindex $gcc0 0]  38.5 0.48   R0
fix_macro [lindex $gcc0 1]  0.5  49.488 MY
