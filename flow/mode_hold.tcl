# ==============================================================================
# mode_hold.tcl    Hold repair in one test mode after the tree
# ==============================================================================

# The flow constraints time each scan group on a shift clock of its own, so
# hold between groups in capture, where one clock serves all four, is never
# repaired by the flow. Each test mode reads its own constraints here, in a
# session of its own, and its hold is repaired at both corners.
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(DB_FILE)

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Capture mode times scan_en at its port budget, and its paths are repaired
# to the same margin as the rest.
set mode [file rootname [file tail $::env(SDC_FILE)]]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------------------

# The margin is that of the flow's own hold repair (HOLD_SLACK_MARGIN).
set hold_margin 15

puts [format "%s before: hold slow %.1f fast %.1f ps" $mode \
          [worst_slack -min -corner slow] [worst_slack -min -corner fast]]

repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts [format "%s after: hold slow %.1f fast %.1f ps, setup slow %.1f ps" $mode \
          [worst_slack -min -corner slow] [worst_slack -min -corner fast] [worst_slack -max -corner slow]]

write_db $::env(DB_FILE)
