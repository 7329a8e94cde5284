# ==============================================================================
# views_arcs.tcl    Port timing of a timing model against flat timing
# ==============================================================================

set tolerance $::env(ARC_TOLERANCE)
set label     "$::env(MODE) $::env(CORNER)"

read_liberty $::env(MODEL_FILE)
read_verilog $::env(WRAPPER_FILE)
link_design views_top

# ------------------------------------------------------------------------------
# Clocks and ports as in the flat session
# ------------------------------------------------------------------------------

set file [open $::env(TABLE_FILE)]
set rows [split [read -nonewline $file] \n]
close $file

foreach row $rows {
  if {[lindex $row 0] eq "clock"} {
    lassign $row - name source period rise fall
    create_clock -name $name -period $period -waveform [list $rise $fall] [get_ports $source]
  }
}

# The model keeps its clock tree delay apart from its arcs, and a timer adds
# it to a propagated clock alone.
set_propagated_clock [all_clocks]

# The top times the block with the mode's derates of every cell and net.
# They act on the model's delay arcs, and not on its setup and hold checks,
# which the model writes with the derates already counted in.
foreach row $rows {
  if {[lindex $row 0] eq "derate"} {
    set_timing_derate [lindex $row 1] [lindex $row 2]
  }
}
set_load $::env(PROBE_LOAD) [all_outputs]

set ports {}
foreach row $rows {
  if {[lindex $row 0] ne "port"} continue
  lassign $row - port direction clock origin setup hold
  dict set ports $port [list $direction $clock $origin $setup $hold]
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
}

# ------------------------------------------------------------------------------
# Differences
# ------------------------------------------------------------------------------

# Slack of the model less that of the flat layout: a positive figure is time
# that the model grants and the layout does not have.
# A check that the model has and the layout lacks comes from an exception on
# the port, which the model leaves out. It is listed and does not fail.
proc compare {flat model} {
  if {$flat eq "none" && abs($model) > 1e20} { return [list - ok] }
  if {$flat eq "none"} { return [list "extra" ok] }
  if {abs($model) > 1e20} { return [list "missing" bad] }
  set difference [expr {$model - $flat}]
  list [format %+.2f $difference] [expr {abs($difference) <= $::tolerance ? "ok" : "bad"}]
}

set report [open $::env(REPORT_FILE) w]
puts $report "Port timing of [file tail $::env(MODEL_FILE)] against the flat layout, $label"
puts $report "Slack in ps with zero port delays, no uncertainty and $::env(PROBE_LOAD) fF on outputs."
puts $report "Differences are the model's slack less the layout's; the tolerance is $tolerance ps."
puts $report "Bounded ports have a delay bound in the layout in place of a clock budget, and a"
puts $report "clocked arc in the model, so their figures are listed and not judged.\n"
puts $report [format "%-28s %-6s %-9s %-6s %9s %9s %8s  %9s %9s %8s" \
                  port dir clock from "flat max" "model max" diff "flat min" "model min" diff]

set compared 0
set failures 0
set worst 0.0
set worst_port -
dict for {port entry} $ports {
  lassign $entry direction clock origin setup hold
  set object [get_ports $port]
  set model_setup [get_property $object slack_max]
  set model_hold  [get_property $object slack_min]
  lassign [compare $setup $model_setup] setup_difference setup_status
  lassign [compare $hold $model_hold] hold_difference hold_status
  set status [expr {"bad" in [list $setup_status $hold_status] ? "FAIL" : ""}]
  if {$origin eq "bounded"} {
    set status [expr {$status eq "" ? "" : "note"}]
  } elseif {$status ne ""} {
    incr failures
  }
  incr compared
  foreach difference [list $setup_difference $hold_difference] {
    if {$origin ne "bounded" && [string is double -strict $difference] && abs($difference) > abs($worst)} {
      set worst $difference
      set worst_port $port
    }
  }
  puts $report [format "%-28s %-6s %-9s %-6s %9s %9s %8s  %9s %9s %8s  %s" \
                    $port [string range $direction 0 2] $clock $origin \
                    $setup [expr {abs($model_setup) > 1e20 ? "none" : [format %.2f $model_setup]}] \
                    $setup_difference \
                    $hold [expr {abs($model_hold) > 1e20 ? "none" : [format %.2f $model_hold]}] \
                    $hold_difference $status]
}

set verdict [expr {$failures || !$compared ? "FAIL" : "pass"}]
set summary [format "%-5s %-13s %d ports, %d outside %.0f ps or without a match, largest difference %+.2f ps (%s)" \
                 $verdict $label $compared $failures $tolerance $worst $worst_port]
puts $report "\n$summary"
close $report
puts $summary

exit [expr {$verdict ne "pass"}]
