# ==============================================================================
# congestion_picture.tcl    Routing congestion map of a placed DEF
# ==============================================================================

foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Same layers and capacity as the flow's global routing
set_routing_layers -signal M2-M7 -clock M4-M7
source [file join [file dirname [info script]] global_route.tcl]
global_route -allow_congestion -verbose

# The heat map is drawn only by the layout viewer, which runs hidden here.
gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  gui::set_heatmap Routing rebuild
  save_image -resolution 0.2 $::env(IMAGE_FILE)
} false
