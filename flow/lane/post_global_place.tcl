# ============================================================================
# post_global_place.tcl : scan chains, then spare cell groups
# ============================================================================

set lane_dir [file dirname [info script]]
source $lane_dir/scan_stitch.tcl
source $lane_dir/../common/spares.tcl

# Spares
# A group in each of 4 x 4 regions of the core, each with a flop of every
# domain. The spares join no chain, since they are stitched after it.
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set columns 4
set rows    4
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {([$core xMin] + ($column + 0.5) * [$core dx] / $columns) / $unit}]
    set y [expr {([$core yMin] + ($row + 0.5) * [$core dy] / $rows) / $unit}]
    spares::group r${column}_$row $x $y {core_clk rx_clk tx_clk}
  }
}
utl::info FLW 62 "$::spares::count spare cells in [expr {$columns * $rows}] groups"

global_connect
