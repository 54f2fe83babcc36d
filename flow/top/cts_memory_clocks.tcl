# ============================================================================
# cts_memory_clocks.tcl : memory clock pins kept off the macro tree
# ============================================================================

# The tree builder puts memory clock pins and the lanes on one macro tree,
# which clocks the memories well ahead of the registers that talk to them.
# Their clock pins are taken off the clock net here and hung on leaves of the
# register tree once it is built (cts_repair.tcl).
global memory_clock_pins

set memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![string match fake* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match *clk [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend memory_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 50 "[llength $memory_clock_pins] memory clock pins taken off the clock net"

# ============================================================================
# ODUCn transmit input registers
# ============================================================================

# Their budget counts from the mean clock arrival with a minimum input delay
# of 0, and the tree placed these gated registers about 29 ps after the mean
# at the fast corner (top run 22), so every input bit took about four hold
# buffers, some 4,100 in all. The tree builds this latency as skew, which puts
# them a little ahead of the mean. The slice registers also launch into the
# lanes, whose inputs keep their own budget from the mean.
set tx_input_registers [get_pins -quiet {u_tx_dist.g_lane*.slice*/CLK}]
if {[llength $tx_input_registers] < 1024} {
  utl::error FLW 53 "expected 1,024 ODUCn transmit input registers or more, found [llength $tx_input_registers]"
}
set_clock_latency -30 $tx_input_registers
utl::info FLW 54 "ODUCn transmit input registers set 30 ps early for the tree"
