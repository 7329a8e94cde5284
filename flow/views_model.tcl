# ==============================================================================
# views_model.tcl    Timing model and mode constraints at one corner
# ==============================================================================

# One corner is loaded, so that no other corner's delays reach the model.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LAYOUT_FILE)
read_spef $::env(SPEF_FILE)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

puts [format "%s %s setup WNS %.1f ps, hold WNS %.1f ps" $::env(MODE) $::env(CORNER) \
          [worst_slack -max] [worst_slack -min]]

set views_generator flow/views_model.tcl
source [file join [file dirname [info script]] views_header.tcl]

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

if {[info exists ::env(MODEL_FILE)]} {
  set name [file rootname [file tail $::env(MODEL_FILE)]]
  write_timing_model -library_name $name -cell_name [[ord::get_db_block] getName] $::env(MODEL_FILE)

  # The writer gives the cells' area. The top counts the block by its outline.
  set die  [[ord::get_db_block] getDieArea]
  set dbu  [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set area [format %.3f [expr {[$die dx] * [$die dy] / $dbu / $dbu}]]
  set file [open $::env(MODEL_FILE)]
  set text [read $file]
  close $file
  set cell [string first "  cell (" $text]
  if {$cell < 0 || ![regexp -start $cell -indices {\n    area : [0-9.]+;} $text where]} {
    error "the model has no cell area"
  }
  set file [open $::env(MODEL_FILE) w]
  puts -nonewline $file [string replace $text {*}$where "\n    area : $area;"]
  close $file
  rewrite_header $::env(MODEL_FILE) "/*" " */" "Timing model, $::env(MODE) mode at $::env(CORNER)"
  puts "wrote $::env(MODEL_FILE)"
}

# ------------------------------------------------------------------------------
# Mode constraints as the timer holds them
# ------------------------------------------------------------------------------

if {[info exists ::env(SDC_OUT)]} {
  write_sdc -digits 3 $::env(SDC_OUT)

  # The writer also lists the libraries read, which are the session's and
  # not the mode's.
  set file [open $::env(SDC_OUT)]
  set lines [lsearch -all -inline -not -glob [split [read -nonewline $file] \n] "# libraries:*"]
  close $file
  set file [open $::env(SDC_OUT) w]
  puts $file [join $lines \n]
  close $file
  rewrite_header $::env(SDC_OUT) "#" "" "Constraints of $::env(MODE) mode for the top"
  puts "wrote $::env(SDC_OUT)"
}
