# ============================================================================
# post_global_place.tcl : top scan chains, then spare cell groups
# ============================================================================

set top_dir [file dirname [info script]]
source $top_dir/scan_stitch.tcl
source $top_dir/../common/spares.tcl

# ============================================================================
# Places of the spare groups
# ============================================================================

# Groups sit in the channels, where the top's own logic is: two in the inner
# channel beside every lane, one in the outer channel below each south-leg
# lane and beside each west-leg lane, two in each channel between the west
# leg's lanes, and four in the corner's tier gap. Every group has a core_clk
# flop. Those in the outer channels, where tx_clk runs, add a tx_clk flop,
# and those in the corner, next to the APB slave, an apb_clk flop.
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

proc lane_box { block name } {
  set box [[$block findInst $name] getBBox]
  set unit [$block getDbUnitsPerMicron]
  return [list [expr {double([$box xMin]) / $unit}] [expr {double([$box yMin]) / $unit}] \
               [expr {double([$box xMax]) / $unit}] [expr {double([$box yMax]) / $unit}]]
}

set notch_x ""
set notch_y ""
set die [$block getDieArea]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point point_x point_y
  if {$point_x > [$die xMin] && $point_x < [$die xMax] && $point_y > [$die yMin] && $point_y < [$die yMax]} {
    set notch_x [expr {double($point_x) / $unit}]
    set notch_y [expr {double($point_y) / $unit}]
  }
}
if {$notch_x eq ""} {
  utl::error FLW 63 "the outline has no notch corner"
}

set places {}
foreach lane {0 1 2 3 4} {
  lassign [lane_box $block u_lane$lane] x0 y0 x1 y1
  set inner_y [expr {($y1 + $notch_y) / 2}]
  lappend places [list s${lane}_inner_a [expr {$x0 + 0.25 * ($x1 - $x0)}] $inner_y {core_clk}]
  lappend places [list s${lane}_inner_b [expr {$x0 + 0.75 * ($x1 - $x0)}] $inner_y {core_clk}]
  lappend places [list s${lane}_outer   [expr {($x0 + $x1) / 2}] [expr {$y0 / 2}] {core_clk tx_clk}]
}
foreach lane {5 6 7} {
  lassign [lane_box $block u_lane$lane] x0 y0 x1 y1
  set inner_x [expr {($x1 + $notch_x) / 2}]
  lappend places [list w${lane}_inner_a $inner_x [expr {$y0 + 0.25 * ($y1 - $y0)}] {core_clk}]
  lappend places [list w${lane}_inner_b $inner_x [expr {$y0 + 0.75 * ($y1 - $y0)}] {core_clk}]
  lappend places [list w${lane}_outer   [expr {$x0 / 2}] [expr {($y0 + $y1) / 2}] {core_clk tx_clk}]
  # Channel below the lane, between it and the corner or the lane below
  set below_y [expr {$y0 - 6.0}]
  lappend places [list w${lane}_below_a [expr {$x0 + 0.3 * ($x1 - $x0)}] $below_y {core_clk}]
  lappend places [list w${lane}_below_b [expr {$x0 + 0.7 * ($x1 - $x0)}] $below_y {core_clk}]
}

# Corner: the gap between the bottom and middle memory tiers
set deskew_low [[$block findInst {u_deskew.g_slice[1].u_slice.u_ram_low.u_macro}] getBBox]
set gap_y [expr {(double([$deskew_low yMin]) / $unit) - 1.2}]
foreach index {0 1 2 3} {
  lappend places [list corner_$index [expr {(0.125 + 0.25 * $index) * $notch_x}] $gap_y {core_clk apb_clk}]
}

foreach place $places {
  spares::group {*}$place
}
utl::info FLW 64 "$::spares::count spare cells in [llength $places] groups"

global_connect
