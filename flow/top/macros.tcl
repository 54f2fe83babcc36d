# ============================================================================
# macros.tcl : lane partitions and corner memories of the top
# ============================================================================

source [file join [file dirname [info script]] outline.tcl]

proc instances_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc fix_macro { name place } {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# ============================================================================
# Plan from the block sizes
# ============================================================================

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set sizes [dict create]
foreach master_name $outline::masters {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 6 "no master $master_name in the libraries"
  }
  dict set sizes $master_name [list [expr {double([$master getWidth]) / $unit}] \
                                    [expr {double([$master getHeight]) / $unit}]]
}
set plan [outline::plan $sizes]

# The make settings take the outline from the same plan, read from the LEF.
# A stale outline means the lane view changed between the two.
set outline {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  lappend outline [format %.3f [expr {double($x) / $unit}]] [format %.3f [expr {double($y) / $unit}]]
}
set expected {}
foreach value [dict get $plan die] {
  lappend expected [format %.3f $value]
}
if {[lsort -real $outline] ne [lsort -real $expected]} {
  utl::error FLW 7 "die outline $outline differs from the plan $expected"
}
utl::info FLW 8 "lane [dict get $sizes ohp_lane] um, die [dict get $plan die], deskew pin channel [dict get $plan pin_channel] um"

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
foreach name $lanes {
  regexp {(\d+)$} $name -> lane
  fix_macro $name [concat [dict get $plan lane,$lane] R0]
}

# ============================================================================
# Deskew memories
# ============================================================================

# Every pin of fakeregfile_128x64 is on its west edge, on M4. Each lane's two
# macros face each other across a shared pin channel: the low half is
# mirrored (MY) to the left of the channel, the high half stays R0 to the
# right. The far lanes take the slots nearest the inner corner.
set deskew [instances_of fakeregfile_128x64]
if {[llength $deskew] != 16} {
  utl::error FLW 2 "expected 16 fakeregfile_128x64 instances, found [llength $deskew]"
}

# The lane is the first number in a macro's name, the half is low or high
foreach name $deskew {
  if {![regexp {(\d+)} $name -> lane] || ![regexp {(low|high)} $name -> half]} {
    utl::error FLW 4 "$name: lane or half not found in the name"
  }
  set pair_of($lane,$half) $name
}
for {set lane 0} {$lane < 8} {incr lane} {
  foreach half {low high} {
    if {![info exists pair_of($lane,$half)]} {
      utl::error FLW 5 "lane $lane lacks its $half deskew macro"
    }
    fix_macro $pair_of($lane,$half) [dict get $plan deskew,$lane,$half]
  }
}

# ============================================================================
# Trace and GCC0 memories
# ============================================================================

# The trace memory takes the southwest corner with its pins turned east, and
# the extract memory faces it across a pin channel. The insert memory turns
# its pins east towards lane 0's pair.
set trace [instances_of fakeram7_64x256]
set gcc0  [instances_of fakeram7_256x32]
if {[llength $trace] != 1 || [llength $gcc0] != 2} {
  utl::error FLW 3 "expected 1 fakeram7_64x256 and 2 fakeram7_256x32 instances"
}
fix_macro [lindex $trace 0] [dict get $plan trace]
foreach name $gcc0 {
  if {![regexp {(extract|insert)} $name -> role]} {
    utl::error FLW 9 "$name: extract or insert not found in the name"
  }
  fix_macro $name [dict get $plan gcc0_$role]
}
