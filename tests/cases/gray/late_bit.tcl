# ============================================================================
# late_bit.tcl : one receive pointer bit of lane 5 made late
# ============================================================================

# 250 ps on the last wire into bit 2's first stage, which moves the bus's
# spread far past its bound while its delay stays within
set stage1 [get_pins {u_lane5/u_rx_buffer.u_write_gray_sync.g_bit\[2\].u_sync.stage1*/D}]
if {[llength $stage1] != 1} {
  error "late_bit.tcl: [llength $stage1] first stage pins found for bit 2 of lane 5"
}
set driver [get_pins -of_objects [get_nets -of_objects $stage1] -filter "direction == output"]
if {[llength $driver] != 1} {
  error "late_bit.tcl: [llength $driver] drivers found for bit 2 of lane 5"
}
set_assigned_delay -net -from $driver -to $stage1 250.0
