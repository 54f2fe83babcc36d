# ============================================================================
# picture.tcl : small picture of a layout for the documents
# ============================================================================

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Micrometres per pixel from the width of the die
set block      [ord::get_db_block]
set die_width  [ord::dbu_to_microns [[$block getDieArea] dx]]
set resolution [expr {$die_width / $::env(PICTURE_WIDTH)}]

# A placed layout shows its cells, macros and pins. A routed one shows its
# wires on the macros instead, because cells under the wires only add noise.
proc take_picture { resolution } {
  set routed [expr {$::env(PICTURE_WIRES) ? "true" : "false"}]
  set placed [expr {$::env(PICTURE_WIRES) ? "false" : "true"}]
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible $placed
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible $routed
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::fit
  save_image -resolution $resolution $::env(PICTURE_IMAGE)
}

# The display controls exist only in the GUI, which runs here without a
# window and closes again when the picture is written
gui::show "take_picture $resolution" false
puts "picture.tcl: $::env(PICTURE_IMAGE) at [format %.3f $resolution] um per pixel"
