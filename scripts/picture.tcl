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
# IMAGE_HIGHLIGHT holds GROUP=PATTERN entries, and the instances whose names
# match each pattern take the colour of its highlight group, such as an
# ECO's cells and the registers they join. It needs the GUI.
if {[info exists ::env(IMAGE_HIGHLIGHT)]} {
  foreach entry $::env(IMAGE_HIGHLIGHT) {
    lassign [split $entry =] group pattern
    select -type Inst -name $pattern -highlight $group
  }
}

# IMAGE_AREA gives a window in microns (x0 y0 x1 y1), such as an ECO's region.
if {[info exists ::env(IMAGE_AREA)]} {
  lappend options -area $::env(IMAGE_AREA)
}
save_image -resolution $resolution {*}$options $::env(IMAGE_FILE)
