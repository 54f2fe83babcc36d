# ============================================================================
# spares.tcl : spare gate and flop groups for later ECOs
# ============================================================================

# One group holds the gates below, one scan flop for each clock it is given
# and two tie cells. Every input is tied low and every output left open, so
# that a metal-only ECO can take any of them. Gates and ties are dont_touch,
# so repair leaves them alone. Flops stay free, because the tree builder
# stops on a dont_touch sink, and they join the clock tree like any flop.
namespace eval spares {
  variable gates {
    NAND2x2_ASAP7_75t_R NAND2x2_ASAP7_75t_R
    NOR2x1_ASAP7_75t_R  NOR2x1_ASAP7_75t_R
    INVx2_ASAP7_75t_R   INVx2_ASAP7_75t_R
    BUFx4_ASAP7_75t_R
    AOI22x1_ASAP7_75t_R
    OAI22x1_ASAP7_75t_R
    XOR2x1_ASAP7_75t_R
  }
  variable flop SDFHx1_ASAP7_75t_R
  variable tie  TIELOx1_ASAP7_75t_R
  variable count 0
}

proc spares::master { name } {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 60 "spare cell $name not in the libraries"
  }
  return $master
}

# New instance at x y in um, left for detailed placement to legalize
proc spares::cell { block name master_name x y } {
  set inst [odb::dbInst_create $block [master $master_name] $name]
  set unit [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
  $inst setPlacementStatus PLACED
  incr ::spares::count
  return $inst
}

proc spares::tie_low { block name x y } {
  set inst [cell $block $name $::spares::tie $x $y]
  set net  [odb::dbNet_create $block ${name}_net]
  [$inst findITerm L] connect $net
  $inst setDoNotTouch 1
  return $net
}

proc spares::tie_inputs { inst net } {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && [$iterm getNet] eq "NULL"} {
      $iterm connect $net
    }
  }
}

# Group name, place in um and the clock ports whose domains get a flop
proc spares::group { name x y clocks } {
  set block [ord::get_db_block]
  set gate_tie [tie_low $block spare_${name}_tie_gates $x $y]
  set index 0
  foreach master_name $::spares::gates {
    set inst [cell $block spare_${name}_gate$index $master_name $x $y]
    tie_inputs $inst $gate_tie
    $inst setDoNotTouch 1
    incr index
  }
  $gate_tie setDoNotTouch 1
  if {[llength $clocks] == 0} {
    return
  }
  set flop_tie [tie_low $block spare_${name}_tie_flops $x $y]
  foreach clock $clocks {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      utl::error FLW 61 "spare flop: no net on clock port $clock"
    }
    set inst [cell $block spare_${name}_$clock $::spares::flop $x $y]
    [$inst findITerm CLK] connect [$port getNet]
    tie_inputs $inst $flop_tie
  }
  $flop_tie setDoNotTouch 1
}
