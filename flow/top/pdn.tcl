# ============================================================================
# pdn.tcl : power grid of the top, M1 to M7
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# Rails, the M5 and M6 mesh of the kit, and M7 straps over the whole die.
# The M7 straps are the top's supply pins, since the top stops at M7.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
# The first M5 pair stands clear of the west edge, whose M4 line pins broke
# the end-of-line keep-out against its via stacks at an offset of 0.3 um. At
# a pitch of 5.4 um each deskew macro met only one or two pairs, and its
# supply drop reached 2.3% of the 2% share.
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default via array between M6 and M7 breaks the V6 cut spacing rule, so
# the cut pitch is set by hand
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

# ============================================================================
# Memories
# ============================================================================

# The core M5 straps run on over the memories, whose layers stop at M4. This
# grid adds the vias down to each memory's M4 supply pins. The lanes are
# handled after the grid is built (pdn_lanes.tcl).
define_pdn_grid -name memory_grid -macro -voltage_domains CORE \
  -cells {fakeregfile_128x64 fakeram7_64x256 fakeram7_256x32}
add_pdn_connect -grid memory_grid -layers {M4 M5}
