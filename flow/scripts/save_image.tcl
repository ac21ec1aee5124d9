# -----------------------------------------------------------------------------
# save_image.tcl : picture of a placed stage
# -----------------------------------------------------------------------------
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Blockages/*" visible true
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
