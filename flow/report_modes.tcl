# ==============================================================================
# report_modes.tcl    Setup and hold of one mode at both corners
# ==============================================================================

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(DB_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# ------------------------------------------------------------------------------
# Parasitics of the stage
# ------------------------------------------------------------------------------

# Until it is routed, the tree is priced as in the clock tree step. A routed
# stage brings its own SPEF, which serves both corners because ASAP7 has one
# set of extraction rules.
set parasitics $::env(PARASITICS)
if {$parasitics eq "placement"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif {$parasitics eq "global_route"} {
  source [file join [file dirname [info script]] global_route.tcl]
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  read_spef -corner slow $parasitics
  read_spef -corner fast $parasitics
}

# ------------------------------------------------------------------------------
# Mode constraints against the built tree
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set mode [file rootname [file tail $::env(SDC_FILE)]]
set prefix $::env(REPORT_DIR)/$mode
foreach corner {slow fast} {
  puts [format "%-8s %-5s setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f" $mode $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  report_checks -path_delay max -corner $corner -group_path_count 3 -format end > ${prefix}_${corner}_setup.txt
  report_checks -path_delay max -corner $corner -fields {slew cap fanout} -digits 1 >> ${prefix}_${corner}_setup.txt
  report_checks -path_delay min -corner $corner -group_path_count 3 -format end > ${prefix}_${corner}_hold.txt
  report_checks -path_delay min -corner $corner -fields {slew cap fanout} -digits 1 >> ${prefix}_${corner}_hold.txt
}
