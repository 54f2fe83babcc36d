# ============================================================================
# abstract.tcl : top LEF and one corner's Liberty view
# ============================================================================

set corner   $::env(TOP_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set out      $::env(TOP_OUT)
file mkdir $out

# ---------------------------------------------------------------- libraries of one corner
set corner_code [dict get {slow SS typical TT fast FF} $corner]
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach flavour {RVT LVT SLVT} {
  dict for {group release} $releases {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner_code}_nldm_$release
  }
}
foreach memory {fakeregfile_128x64 fakeram7_64x256 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$memory.lib
}
read_liberty $::env(LANE_VIEWS)/ohp_lane_$corner.lib

# ---------------------------------------------------------------- obstructions of the L
# The writer blocks every layer in use over the whole bounding box, the notch
# included, and M8, M9 and Pad too. The notch belongs to the ODUCn framer and
# M8 and up to the chip's grid, so the obstructions are cut back to the two
# legs of the L on the layers up to M7 and dropped above them. The kit's
# technology LEF defines no OVERLAP layer to give the outline itself.
proc cut_to_outline {path} {
  set block [ord::get_db_block]
  set unit  [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set notch_x ""
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
      set notch_x [format %.3f [expr {double($x) / $unit}]]
      set notch_y [format %.3f [expr {double($y) / $unit}]]
    }
  }
  if {$notch_x eq ""} {
    utl::error FLW 90 "the outline has no notch corner"
  }
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel

  set dropped {M8 M9 Pad}
  set out_lines {}
  set in_obs 0
  set skip 0
  set cut 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
      set skip 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set skip [expr {$layer in $dropped}]
    } elseif {$in_obs && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      if {!$skip && $x1 - $x0 > $notch_x && $y1 - $y0 > $notch_y} {
        lappend out_lines "${indent}RECT $x0 $y0 $x1 $notch_y ;"
        lappend out_lines "${indent}RECT $x0 $notch_y $notch_x $y1 ;"
        incr cut
        continue
      }
    }
    if {!$skip} {
      lappend out_lines $line
    }
  }
  if {$cut == 0} {
    utl::error FLW 91 "no obstruction over the whole box found in $path"
  }
  set channel [open $path w]
  puts -nonewline $channel [join $out_lines "\n"]
  close $channel
  utl::info FLW 92 "$cut obstructions cut back to the L, [join $dropped {, }] dropped"
}

# ---------------------------------------------------------------- final layout
read_db $::env(TOP_RESULTS)/6_final.odb
set ::clock_tree_built 1
set top_views 1
read_sdc constraints/hochtor_ohp_func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(TOP_RESULTS)/6_final.spef

write_timing_model -library_name hochtor_ohp_$corner -cell_name hochtor_ohp $out/hochtor_ohp_$corner.lib

# The LEF is written once, in the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/hochtor_ohp.lef
  cut_to_outline $out/hochtor_ohp.lef
}
