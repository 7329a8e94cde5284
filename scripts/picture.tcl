# ==============================================================================
# picture.tcl    Layout picture of a saved DEF
# ==============================================================================

foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Microns per pixel; 0.3 gives a picture of about 750 pixels across.
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.1}]
save_image -resolution $resolution $::env(IMAGE_FILE)
