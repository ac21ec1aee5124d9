# -----------------------------------------------------------------------------
# save_image.tcl : placement and congestion pictures of a stage
# -----------------------------------------------------------------------------
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

set resolution $::env(IMAGE_RESOLUTION)
set quiet [list -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false}]

save_image -resolution $resolution {*}$quiet $::env(IMAGE_DIR)/layout.png
save_image -resolution $resolution {*}$quiet \
  -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $::env(IMAGE_DIR)/congestion.png
