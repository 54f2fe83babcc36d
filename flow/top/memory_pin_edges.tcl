# ============================================================================
# memory_pin_edges.tcl : M5 kept off the inner side of east pin edges
# ============================================================================

# A memory's M4 pins are 24 nm squares on its pin edge, with its own M4
# supply stripes 48 nm inside the edge and its M4 obstruction 100 nm inside.
# The M5 track 44 nm inside an east pin edge gives the router a via down
# onto the pin from above the memory, and the router pads that via's M4 to
# the west, into the stripes and the obstruction. Every pin violation of top
# runs 40 and 43 is such a via: the mirrored deskew memories face their pins
# east. An M5 obstruction covers that track, 32 nm clear of the track 4 nm
# outside the edge, so that track and the channel stay free. On the memories
# of the west edge the router pads towards the pin, which does no harm.
# Routed again with it, top run 43's global route left no violation at a
# memory pin.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set unit  [$block getDbUnitsPerMicron]
set m5    [$tech findLayer M5]

set inner [expr {round(0.080 * $unit)}]
set outer [expr {round(0.040 * $unit)}]

set edges 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match fake* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set east_pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found && $x >= [$box xMax] - $unit} {
      set east_pins 1
      break
    }
  }
  if {!$east_pins} {
    continue
  }
  set x_edge [$box xMax]
  odb::dbObstruction_create $block $m5 [expr {$x_edge - $inner}] [$box yMin] [expr {$x_edge - $outer}] [$box yMax]
  incr edges
}
utl::info FLW 99 "$edges east memory pin edges with M5 kept off their inner track"
