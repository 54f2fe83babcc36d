# ============================================================================
# libraries.tcl : cell libraries of one corner, all three flavours
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set corner_code [dict get {slow SS typical TT fast FF} $lane_corner]

# Releases as the platform lists them. The fast SIMPLE group also ships a
# later release, which is left out.
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}

foreach flavour {RVT LVT SLVT} {
  dict for {group release} $releases {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner_code}_nldm_$release
  }
}
