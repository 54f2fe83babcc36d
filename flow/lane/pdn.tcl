# ============================================================================
# pdn.tcl : lane power grid, rails to M6 straps and pins
# ============================================================================

# ---------------------------------------------------------------- supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- grid
# The M6 straps are the lane's supply pins, kept sparse so that the top
# keeps most of the M6 tracks over the lane. M5 runs at a quarter of their
# pitch, because the line port buffers along the south edge set the static
# drop through the M1 and M2 rails between straps (1.04% at 5.4 um).
define_pdn_grid -name lane -voltage_domains CORE -pins M6

add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.540  -offset 0.000 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.540  -offset 0.000 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.120 -spacing 0.072 -pitch 2.700  -offset 0.300
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 10.800 -offset 0.513

add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# ---------------------------------------------------------------- edge rows
# The line and system pins stand on M5 across the strap columns, which costs
# the outer rails most of their vias (the south VSS rail kept 6 of 25), so
# the first and last rows hold no logic. With the line inputs' hold buffers
# in the first row the static drop on VSS reached 2.3%.
set block [ord::get_db_block]
set rows  [lsort -integer -index 1 [lmap row [$block getRows] {
  set box [$row getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
foreach box [list [lindex $rows 0] [lindex $rows end]] {
  lassign $box x0 y0 x1 y1

  # Endcaps and taps keep their places, and the blockage fills the gaps
  set fixed {}
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[$inst isFixed] && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      lappend fixed [list [$cell xMin] [$cell xMax]]
    }
  }
  set start $x0
  foreach interval [lsort -integer -index 0 $fixed] {
    lassign $interval left right
    if {$left > $start} {
      odb::dbBlockage_create $block $start $y0 $left $y1
    }
    set start [expr {max($start, $right)}]
  }
  if {$start < $x1} {
    odb::dbBlockage_create $block $start $y0 $x1 $y1
  }
}
