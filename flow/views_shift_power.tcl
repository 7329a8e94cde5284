# ==============================================================================
# views_shift_power.tcl    Shift power by group on sign-off's parasitics
# ==============================================================================

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LAYOUT_FILE)
read_spef $::env(SPEF_FILE)
set block [ord::get_db_block]

read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Activity of the scan flush once every chain holds random data
read_vcd -scope $::env(VCD_SCOPE) $::env(VCD_FILE)
with_output_to_variable annotation { report_activity_annotation }
regexp -line {^vcd\s+(\d+)} $annotation -> annotated
regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated
set annotated_pct [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
if {$annotated_pct < 95.0} {
  error [format "only %.1f%% of the pins have shift activity" $annotated_pct]
}

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The memories are taken at the specification's active estimates in place of
# their typical-only Liberty views, as for the workload.
set file [open $::env(LIMITS_FILE)]
set limits [read $file]
close $file
set memory_mw 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp -line "^macro_mw\\.$master\\s*=\\s*(\[0-9.\]+)" $limits -> estimate]} {
    error "no power estimate for the memory $master"
  }
  set memory_mw [expr {$memory_mw + $estimate}]
}

set power    [sta::design_power [sta::cmd_corner]]
set cell_mw  [expr {1e3 * ([lindex $power 3] - [lindex $power 19])}]

with_output_to_variable groups { report_power -digits 3 }
with_output_to_variable largest { report_power -digits 3 -highest_power_instances 15 }

set report [open $::env(REPORT_FILE) w]
puts $report "Shift power of [$block getName] with random data at the typical corner"
puts $report "Layout timer on [file tail $::env(SPEF_FILE)] with $::env(SDC_FILE), activity of the scan"
puts $report [format "flush in %s (%.1f%% of %d pins annotated).\n" [file tail $::env(VCD_FILE)] \
                  $annotated_pct [expr {$annotated + $unannotated}]]
puts $report [format "Shift power %.2f mW: cells %.2f mW, memories %.2f mW at the specification's estimates\n" \
                  [expr {$cell_mw + $memory_mw}] $cell_mw $memory_mw]
puts $report "By group, with the memories' typical Liberty views in the Macro row (W)"
puts $report $groups
puts $report "Largest instances (W)"
puts $report $largest
close $report
puts [format "Shift power %.2f mW (cells %.2f mW, memories %.2f mW)" [expr {$cell_mw + $memory_mw}] $cell_mw $memory_mw]
