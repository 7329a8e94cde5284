# ==============================================================================
# metal_paths.tcl    Timing of the paths through the fix's spares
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

set mode   $::env(MODE)
set corner $::env(CORNER)
set hold_bar [expr {$corner eq "FF" ? $::env(HOLD_BAR_PS) : 0.0}]

# ------------------------------------------------------------------------------
# Used spares
# ------------------------------------------------------------------------------

set used {}
set file [open $::env(SPARE_USED_FILE)]
foreach line [split [read $file] \n] {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  dict set used [lindex $line 0] [lrange $line 1 end]
}
close $file
if {![dict size $used]} {
  puts "FAIL  no used spares in $::env(SPARE_USED_FILE)"
  exit 1
}

# Worst path of each kind through each used spare's output, and into each
# used flip-flop's D, SE and SI
set faults 0
proc judge {label kind args} {
  global mode corner hold_bar faults
  set path [lindex [find_timing_paths -path_delay $kind {*}$args] 0]
  if {$path eq ""} {
    puts [format "PATH %-7s %-3s %-5s %-34s none" $mode $corner [expr {$kind eq "max" ? "setup" : "hold"}] $label]
    return ""
  }
  set slack [expr {[get_property $path slack] * 1.0}]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set bar [expr {$kind eq "min" && $start ne "scan_en" ? $hold_bar : 0.0}]
  set verdict [expr {$slack >= $bar ? "ok" : "MISS"}]
  if {$verdict ne "ok"} { incr faults }
  puts [format "PATH %-7s %-3s %-5s %-34s %8.1f ps  bar %5.1f %-4s %s to %s" $mode $corner \
            [expr {$kind eq "max" ? "setup" : "hold"}] $label $slack $bar $verdict $start $end]
  return $slack
}

set scan_enable_holds {}
dict for {spare pins} $used {
  foreach kind {max min} {
    if {[dict exists $pins Y]} {
      judge $spare/Y $kind -through [get_pins $spare/Y]
    } else {
      judge $spare/QN $kind -through [get_pins $spare/QN]
      judge $spare/D $kind -to [get_pins $spare/D]
      judge $spare/SI $kind -to [get_pins $spare/SI]
      set slack [judge $spare/SE $kind -to [get_pins $spare/SE]]
      if {$kind eq "min" && $slack ne ""} { dict set scan_enable_holds $spare $slack }
    }
  }
}

# The new flip-flops' scan enable against that of the flip-flops on the
# same scan enable net
dict for {spare slack} $scan_enable_holds {
  set net [get_nets -of_objects [get_pins $spare/SE]]
  set worst ""
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set name [get_full_name $pin]
    if {[string match $spare/* $name]} continue
    set path [lindex [find_timing_paths -path_delay min -to $pin] 0]
    if {$path eq ""} continue
    set neighbour [expr {[get_property $path slack] * 1.0}]
    if {$worst eq "" || $neighbour < $worst} { set worst $neighbour }
  }
  set verdict [expr {$worst eq "" || $slack >= $worst ? "ok" : "MISS"}]
  if {$verdict ne "ok"} { incr faults }
  puts [format "SCAN_ENABLE %-7s %-3s %s hold %.1f ps, worst other pin on its net %s ps %s" $mode $corner $spare \
            $slack [expr {$worst eq "" ? "none" : [format %.1f $worst]}] $verdict]
}
puts "PATHS $mode $corner: $faults misses"
exit [expr {$faults > 0}]
