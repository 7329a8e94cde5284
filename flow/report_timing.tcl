# ==============================================================================
# report_timing.tcl    Slack of a placed database in one mode at SS
# ==============================================================================

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set mode [file rootname [file tail $::env(SDC_FILE)]]
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
puts [format "%-8s setup WNS %9.1f ps  TNS %12.1f ps  hold WNS %9.1f ps" \
          $mode $setup_wns $setup_tns $hold_wns]

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
