# ==============================================================================
# picture.tcl    Layout picture of a saved DEF
# ==============================================================================

foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Microns per pixel; 0.3 gives a picture of about 750 pixels across.
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.1}]
# Layers named in HIDE_LAYERS are left out of the picture, such as the top
# power grid, which would otherwise hide the cells and signal wires.
set options {}
if {[info exists ::env(HIDE_LAYERS)]} {
  foreach layer $::env(HIDE_LAYERS) {
    lappend options -display_option [list "Layers/$layer" false]
  }
}
save_image -resolution $resolution {*}$options $::env(IMAGE_FILE)
