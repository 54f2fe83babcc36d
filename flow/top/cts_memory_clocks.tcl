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
