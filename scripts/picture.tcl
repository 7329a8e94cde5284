# ==============================================================================
# picture.tcl    Layout picture of a saved DEF
# ==============================================================================

foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

save_image -resolution 0.1 $::env(IMAGE_FILE)
