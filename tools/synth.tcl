# ==============================================================================
# synth.tcl    Synthesis of pontoon_cie to ASAP7 cells
# ==============================================================================

set top      $::env(DESIGN_NAME)
set lanes    $::env(LANES)
set out      $::env(SYNTH_DIR)
set platform $::env(PLATFORM_DIR)

file mkdir $out

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Standard cells come first, since the first library sets the units.
read_liberty {*}$::env(SYNTH_LIB_FILES)
read_lef $::env(TECH_LEF) {*}$::env(SYNTH_LEF_FILES)
set_dont_use $::env(SYNTH_DONT_USE_CELLS)
flow_source $platform/setRC.tcl

set_thread_count $::env(SYNTH_THREADS)

# The estimate carries the 5% derate of sign-off and aims at 90% of the
# period, because scan replacement and placement took 200 to 280 ps from
# the paths that synthesis had closed at the full period. A leakage price of
# 0.1, against the default 0.04, keeps SLVT under the 28% that the
# specification allows.
set_layout_estimate -figures {leak_price 0.1 derate 0.05 aim 0.9}

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The file list holds one path a line, relative to the project's root.
set sources {}
set list [open $::env(RTL_FILE_LIST)]
foreach line [split [read $list] \n] {
  set line [string trim [regsub {(#|//).*} $line {}]]
  if {$line ne ""} { lappend sources $line }
}
close $list

read_rtl -top $top -parameter LANES=$lanes {*}$sources

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

# Registers keep the names and values of the RTL. The register-level checks
# of sign-off and the equivalence proof pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------------------
# Constraints and synthesis
# ------------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# A fix's reference synthesis follows the record of the synthesis that its
# layout was built from (SYNTH_LIKE, the choices.txt written below), so that
# operators that the fix leaves as they were are built from the same cells
# and the registers keep their polarity. FLOW-063 in the log counts both.
set like {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
  set like [list -like $::env(SYNTH_LIKE)]
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages {*}$like

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

report_results                > $out/results.txt
report_cell_usage -flat       > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
write_netlist $out/$top.v

# The record of how the operators were built and which polarity the
# registers took, for a later fix's reference synthesis. Writing it leaves
# the netlist as it is.
report_choices                > $out/choices.txt
