# ============================================================================
# scan_stitch.tcl : one scan chain per clock domain, ordered by place
# ============================================================================

# The first stage of a synchronizer is always followed by its own second
# stage in the chain. Its output then feeds nothing but that flop (D and SI),
# and no chain can end on it.

set block   [ord::get_db_block]
set row     [[[lindex [$block getRows] 0] getSite] getHeight]
set band    [expr {8 * $row}]

# Chain j serves the j-th clock, from scan_in[j] to scan_out[j]
set domains {core_clk rx_clk tx_clk}

# ============================================================================
# Clock domain of each scan flop
# ============================================================================

# Follow the clock pin back through buffers, inverters and clock gates to
# the port that feeds it
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set flops [dict create]
foreach domain $domains {
  dict set flops $domain {}
}
set second_stage [dict create]

foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_source [$inst findITerm CLK]]
  if {[lsearch -exact $domains $domain] < 0} {
    error "scan_stitch.tcl: [$inst getName] is clocked from '$domain'"
  }
  set name [$inst getName]
  if {[regexp {^(.*)stage2[^.]*$} $name -> prefix]} {
    dict set second_stage $prefix $inst
  }
  dict lappend flops $domain $inst
}

# ============================================================================
# Chain order
# ============================================================================

# A unit is one flop, or a first stage with its second stage
proc chain_units {insts second_stage} {
  set units {}
  set paired {}
  foreach inst $insts {
    if {[regexp {^(.*)stage1[^.]*$} [$inst getName] -> prefix]} {
      if {![dict exists $second_stage $prefix]} {
        error "scan_stitch.tcl: [$inst getName] has no second stage"
      }
      set partner [dict get $second_stage $prefix]
      lappend units [list $inst $partner]
      lappend paired $partner
    }
  }
  foreach inst $insts {
    if {[lsearch -exact $paired $inst] < 0 && ![regexp {stage1[^.]*$} [$inst getName]]} {
      lappend units [list $inst]
    }
  }
  return $units
}

# Clock gate that drives a flop's clock pin, or "free" for the plain tree
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        return [[$iterm getInst] getName]
      }
    }
  }
  return free
}

# Bands of rows from north to south, alternating direction. The flops behind
# one clock gate follow each other, from the place of the first one met. A
# scan path between two gated branches crosses clock paths that are not
# shared, and in lane run 11 almost every such hop in the elastic buffers
# took a hold buffer (2,946 of the lane's 5,141).
proc serpentine {units band} {
  set keyed {}
  set first [dict create]
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    set row [expr {-($y / $band)}]
    set along [expr {($row % 2) == 0 ? $x : -$x}]
    set gate [clock_gate [lindex $unit 0]]
    if {$gate ne "free"} {
      if {![dict exists $first $gate]} {
        dict set first $gate [list $row $along]
      }
      lassign [dict get $first $gate] first_row first_along
      if {$row < $first_row || ($row == $first_row && $along < $first_along)} {
        dict set first $gate [list $row $along]
      }
    }
    lappend keyed [list $row $along $gate $unit]
  }
  set grouped {}
  foreach entry $keyed {
    lassign $entry row along gate unit
    set group_place [list $row $along]
    if {$gate ne "free"} {
      set group_place [dict get $first $gate]
    }
    lappend grouped [list {*}$group_place $row $along $unit]
  }
  set ordered {}
  set sorted [lsort -integer -index 3 $grouped]
  set sorted [lsort -integer -index 2 $sorted]
  set sorted [lsort -integer -index 1 $sorted]
  foreach entry [lsort -integer -index 0 $sorted] {
    lappend ordered {*}[lindex $entry 4]
  }
  return $ordered
}

# ============================================================================
# Stitching
# ============================================================================

# Each scan port gets a buffer of its own beside its pin
proc port_buffer {block name input output} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master [string map {[ _ ] {}} $name]_buffer]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set box    [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set core   [$block getCoreArea]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set y      [expr {max([$core yMin], min([$box yMin], [$core yMax] - $height))}]
  $buffer setLocation [$box xMin] $y
  $buffer setPlacementStatus PLACED
}

proc next_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc new_net {block name} {
  return [odb::dbNet_create $block $name]
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

set chain 0
foreach domain $domains {
  set order [serpentine [chain_units [dict get $flops $domain] $second_stage] $band]
  if {[llength $order] == 0} {
    error "scan_stitch.tcl: no scan flops in $domain"
  }

  # scan_in[j] through its buffer to the first flop
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set port_side [$scan_in getNet]
  if {$port_side eq "NULL"} {
    set port_side [new_net $block "scan_in_port_$chain"]
    $scan_in connect $port_side
  }
  set previous [new_net $block "scan_in_chain_$chain"]
  port_buffer $block "scan_in\[$chain\]" $port_side $previous

  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
  }

  # The RTL ties scan_out low. The port leaves that net, and the tie cell
  # goes with it unless the constant also feeds other pins.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL" && [llength [next_loads $tied]] == 0} {
    foreach iterm [$tied getITerms] {
      set cell [$iterm getInst]
      if {[string match TIE* [[$cell getMaster] getName]]} {
        odb::dbInst_destroy $cell
      }
    }
    odb::dbNet_destroy $tied
  }
  set port_side [new_net $block "scan_out_port_$chain"]
  $scan_out connect $port_side
  port_buffer $block "scan_out\[$chain\]" $previous $port_side

  puts "scan_stitch.tcl: chain $chain ($domain) holds [llength $order] flops"
  incr chain
}

# The port buffers join the supplies like every other cell
global_connect
