# ============================================================================
# scan_swap.tcl : scan flip-flops in place of the top's flops
# ============================================================================

# Each positive-edge flop becomes the scan flop of the same drive, which has
# the same D, CLK and QN pins. The database refuses a master with more pins,
# so the flop is rebuilt under its own name. Flops with an asynchronous reset
# (the reset synchronizers) have no scan twin and stay out of the chains.
set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
set others  {}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
    if {[string match DFF* $master] && ![string match DFFASRHQN* $master]} {
      lappend others "[$inst getName] ($master)"
    }
    continue
  }

  set name        [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en
  incr swapped
}

if {[llength $others] > 0} {
  utl::error FLW 10 "flops without a scan twin: [join [lrange $others 0 9] {, }]"
}
utl::info FLW 11 "$swapped flops swapped for scan flops"
