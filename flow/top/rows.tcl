# ============================================================================
# rows.tcl : no row under the south notch edge
# ============================================================================

# The rail along the south notch edge reaches no M5 strap, and its taps came
# out cut off from VDD. The row below that edge is cut back to the corner,
# so no cell stands on that rail.
set block [ord::get_db_block]
set die   [$block getDieArea]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point point_x point_y
  if {$point_x > [$die xMin] && $point_x < [$die xMax] && $point_y > [$die yMin] && $point_y < [$die yMax]} {
    set notch_x $point_x
    set notch_y $point_y
  }
}

set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] != $notch_y || [$box xMax] <= $notch_x} {
    continue
  }
  set site  [$row getSite]
  set name  [$row getName]
  set orient [$row getOrient]
  set width [$site getWidth]
  set sites [expr {($notch_x - [$box xMin]) / $width}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $sites $width
  }
  incr cut
}
utl::info FLW 43 "$cut rows cut back to the notch at x = [expr {$notch_x / double([$block getDbUnitsPerMicron])}] um"
