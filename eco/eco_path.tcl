# ==============================================================================
# eco_path.tcl    Timing of the paths through the ECO's cells
# ==============================================================================

read_db $::env(LAYOUT_FILE)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {![file exists $::env(SPEF_FILE)]} {
  puts "FAIL  no parasitics at $::env(SPEF_FILE)"
  exit 1
}
read_spef $::env(SPEF_FILE)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Paths through the join into the no-call register
# ------------------------------------------------------------------------------

set join [get_pins -quiet u_call.tie_no_call/Y]
if {![llength $join]} {
  puts "FAIL  the layout has no u_call.tie_no_call"
  exit 1
}
foreach kind {max min} {
  set path [lindex [find_timing_paths -path_delay $kind -through $join] 0]
  if {$path eq ""} {
    puts "FAIL  no $kind path through u_call.tie_no_call/Y"
    exit 1
  }
  puts [format "ECO %-7s %-3s %-5s %8.1f ps  %s to %s" $::env(MODE) $::env(CORNER) \
            [expr {$kind eq "max" ? "setup" : "hold"}] [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  report_checks -path_delay $kind -through $join -fields {slew cap fanout} -digits 1
}
