# ============================================================================
# scan_swap.tcl : replace every plain flop by its scan twin
# ============================================================================

# The kit has no scan flop with a reset or with a true Q output. SDFHx1 to x3
# are the twins of DFFHQNx1 to x3 (same QN, CLK and D), so synthesis keeps to
# those and the asynchronous reset synchronizers stay as they are. The
# database cannot swap masters with more pins, so each flop is replaced by a
# scan flop of the same name and connections. SI is left open here and
# stitched after global placement.

set block      [ord::get_db_block]
set db         [ord::get_db]
set scan_en    [[$block findBTerm scan_en] getNet]
set swapped    0
set plain      {}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> size flavour]} {
    set name [$inst getName]
    set pins {}
    foreach pin {CLK D QN} {
      lappend pins $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
    foreach {pin net} $pins {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $scan_en
    incr swapped
  } elseif {[string match DFF* $master] && ![string match DFFASRHQN* $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}

# A flop of another kind would stay out of every chain
if {[llength $plain] > 0} {
  error "scan_swap.tcl: flops without a scan twin: [join [lrange $plain 0 9] {, }]"
}

puts "scan_swap.tcl: $swapped flops swapped to scan flops"

# The replaced flops took their data checks with them, so the constraints
# are read again and the Gray pointer checks land on the scan flops
read_sdc $::env(LANE_SDC)
