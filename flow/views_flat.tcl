# ==============================================================================
# views_flat.tcl    Flat port timing of the final layout at one corner
# ==============================================================================

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LAYOUT_FILE)
read_spef $::env(SPEF_FILE)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Mode constraints without the port budgets
# ------------------------------------------------------------------------------

# The budgets count from a register's clock pin inside the block, which the
# timing model cannot name. They are recorded instead of set, and every port
# is timed from its clock at the port, as the model times it.
set budgets {}
foreach command {set_input_delay set_output_delay} {
  rename $command mode_$command
  proc $command {args} {
    set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
    foreach port [get_ports [lindex $args end]] {
      dict set ::budgets [get_full_name $port] [get_name [get_clocks $clock]]
    }
  }
}

# Inputs bounded by a delay without clock latency, such as the resets, have
# no clocked arc in the layout, and neither have outputs bounded by a delay,
# such as the scan outputs in the functional mode. They are recorded and
# listed apart.
set bounded {}
rename set_max_delay mode_set_max_delay
proc set_max_delay {args} {
  set ends {}
  set from [lsearch -exact $args -from]
  if {"-ignore_clock_latency" in $args && $from >= 0} {
    lappend ends {*}[lindex $args $from+1]
  }
  set to [lsearch -exact $args -to]
  if {$to >= 0} {
    lappend ends {*}[lindex $args $to+1]
  }
  foreach object $ends {
    if {[sta::is_object $object] && [sta::object_type $object] eq "Port"} {
      dict set ::bounded [get_full_name $object] 1
    }
  }
  mode_set_max_delay {*}$args
}

# The source of each generated clock, which leads back to a clock port
set generated_sources {}
rename create_generated_clock mode_create_generated_clock
proc create_generated_clock {args} {
  set name   [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
  set source [lindex $args [expr {[lsearch -exact $args -source] + 1}]]
  dict set ::generated_sources $name [get_full_name [lindex $source 0]]
  mode_create_generated_clock {*}$args
}

# The derates that apply to every cell and net, which the top also applies
set derates {}
rename set_timing_derate mode_set_timing_derate
proc set_timing_derate {args} {
  if {[string is double -strict [lindex $args end]] && [llength $args] == 2} {
    dict set ::derates [lindex $args 0] [lindex $args end]
  }
  mode_set_timing_derate {*}$args
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

foreach command {set_input_delay set_output_delay set_max_delay create_generated_clock set_timing_derate} {
  rename $command {}
  rename mode_$command $command
}

# Clock of each clock port, and the port clock behind each generated clock
set port_clock {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    foreach source [get_property $clock sources] {
      dict set port_clock [get_full_name $source] [get_name $clock]
    }
  }
}
set master_of {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set master $name
  for {set step 0} {[dict exists $generated_sources $master] && $step < 8} {incr step} {
    set source [dict get $generated_sources $master]
    if {![dict exists $port_clock $source]} {
      error "generated clock $name has its source at $source, which is no clock port"
    }
    set master [dict get $port_clock $source]
  }
  dict set master_of $name $master
}

# ------------------------------------------------------------------------------
# Ports to time
# ------------------------------------------------------------------------------

# Every port that the model gives an arc, against the clock of that arc, and
# every port that the mode budgets, against the port clock of its budget
set file [open $::env(MODEL_FILE)]
set pins [split [string map [list "\n    pin(\"" \x01] [read $file]] \x01]
close $file

set probes {}
foreach pin [lrange $pins 1 end] {
  set port [string range $pin 0 [expr {[string first \" $pin] - 1}]]
  foreach group [lrange [split [string map [list "timing() \{" \x01] $pin] \x01] 1 end] {
    if {![regexp {related_pin : "([^"]+)"} $group -> related] ||
        ![regexp {timing_type : (\w+)} $group -> type] ||
        ![regexp {^((setup|hold|recovery|removal)_(rising|falling)|(rising|falling)_edge)$} $type]} {
      continue
    }
    if {![dict exists $port_clock $related]} {
      error "the model relates $port to $related, which carries no clock of the mode"
    }
    dict set probes $port [dict get $port_clock $related]
  }
}
dict for {port clock} $budgets {
  if {![dict exists $probes $port]} {
    dict set probes $port [dict get $master_of $clock]
  }
}

# ------------------------------------------------------------------------------
# Port timing against the clocks at the ports
# ------------------------------------------------------------------------------

# Ports see no uncertainty and a fixed load, the same in the model's session.
set probe_load $::env(PROBE_LOAD)
set_clock_uncertainty 0 [all_clocks]
set_load $probe_load [all_outputs]

dict for {port clock} $probes {
  if {[get_property [get_ports $port] direction] eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
}

proc slack_text {value} {
  expr {abs($value) > 1e20 ? "none" : [format %.2f $value]}
}

set file [open $::env(TABLE_FILE) w]
dict for {side factor} $derates {
  puts $file [list derate $side $factor]
}
foreach clock [lsort -unique [dict values $probes]] {
  set clock [get_clocks $clock]
  puts $file [list clock [get_name $clock] [get_full_name [lindex [get_property $clock sources] 0]] \
                  {*}[lmap time [list [$clock period] {*}[$clock waveform]] { format %.3f [sta::time_sta_ui $time] }]]
}
foreach port [lsort -dictionary [dict keys $probes]] {
  set object [get_ports $port]
  puts $file [list port $port [get_property $object direction] [dict get $probes $port] \
                  [expr {[dict exists $bounded $port] ? "bounded" : [dict exists $budgets $port] ? "budget" : "model"}] \
                  [slack_text [get_property $object slack_max]] [slack_text [get_property $object slack_min]]]
}
close $file
puts "timed [dict size $probes] ports, [dict size $budgets] of them budgeted in the mode"

# ------------------------------------------------------------------------------
# Wrapper netlist for the model
# ------------------------------------------------------------------------------

# A top with one instance of the block, whose ports carry the block's names
set widths {}
set directions {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bit -1
  regexp {^(.*)\[(\d+)\]$} $name -> name bit
  dict set directions $name [string tolower [$bterm getIoType]]
  dict set widths $name [expr {max($bit, [dict exists $widths $name] ? [dict get $widths $name] : -1)}]
}
set names [lsort [dict keys $widths]]
set file [open $::env(WRAPPER_FILE) w]
puts $file "module views_top ([join $names {, }]);"
foreach name $names {
  set high [dict get $widths $name]
  puts $file "  [dict get $directions $name] [expr {$high < 0 ? "" : "\[$high:0\] "}]$name;"
}
puts $file "  [$block getName] u_block ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
puts $file "endmodule"
close $file
