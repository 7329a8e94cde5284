# ==============================================================================
# views_ports.tcl    Interface slack and port register latency
# ==============================================================================

set mode   $::env(MODE)
set corner $::env(CORNER)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LAYOUT_FILE)
read_spef $::env(SPEF_FILE)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set report [open $::env(REPORT_FILE) w]
puts $report "Interfaces of [[ord::get_db_block] getName] in $mode mode at $corner"
puts $report "Layout timer on [file tail $::env(SPEF_FILE)] with $::env(SDC_FILE), as sign-off reads it."
puts $report "The layout timer counts a budget's reference register at its early arrival in"
puts $report "setup checks, where sign-off counts the late one, so port setup slack here can lie"
puts $report "below sign-off's by that register's spread; sign-off's worst figures are in summary.txt.\n"
puts $report [format "Setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps\n" \
                  [worst_slack -max] [total_negative_slack -max] \
                  [worst_slack -min] [total_negative_slack -min]]

set interfaces {
  pixels   {s_axis_pix_*}
  records  {s_axis_rec_*}
  results  {m_axis_res_*}
  lite     {s_axil_* irq}
  tap      {jtag_tdi jtag_tms jtag_trst_n jtag_tdo}
  scan     {scan_in* scan_out*}
  resets   {rst_n lite_rst_n}
  test     {test_mode scan_en}
}

# ------------------------------------------------------------------------------
# Port slack
# ------------------------------------------------------------------------------

proc worst {ports property} {
  set value ""
  set name -
  foreach port $ports {
    set slack [get_property $port $property]
    if {abs($slack) > 1e20} continue
    if {$value eq "" || $slack < $value} {
      set value $slack
      set name [get_full_name $port]
    }
  }
  list [expr {$value eq "" ? "-" : [format %.1f $value]}] $name
}

puts $report "Port slack (ps); a dash marks ports that the mode does not time."
puts $report [format "%-9s %-6s %5s  %9s %-26s  %9s %-26s" interface dir ports setup "worst port" hold "worst port"]
set sides {}
foreach {interface patterns} $interfaces {
  foreach direction {input output} {
    set ports [get_ports -quiet $patterns -filter "direction == $direction"]
    if {![llength $ports]} continue
    dict set sides $interface $direction $ports
    puts $report [format "%-9s %-6s %5d  %9s %-26s  %9s %-26s" $interface [string range $direction 0 2] \
                      [llength $ports] {*}[worst $ports slack_max] {*}[worst $ports slack_min]]
  }
}

# ------------------------------------------------------------------------------
# Clock latency at the port registers
# ------------------------------------------------------------------------------

# A register's latency is the arrival at its clock pin, midway between early
# and late, less the time of the clock edge that it takes. The flip-flops in
# use all capture on a rising edge at the pin, so a register of a falling
# clock edge has an inverter ahead of it.
proc latency {pin edge clock} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {abs($early) > 1e20 || abs($late) > 1e20} { return "" }
  lassign [lmap time [$clock waveform] { sta::time_sta_ui $time }] rise fall
  expr {($early + $late) / 2.0 - ($edge eq "rise" ? $rise : $fall)}
}

proc mean {values} {
  expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}
}

# Active edge and latency of every register clock pin by clock, and the
# mean of each clock's registers without the memories
set edges {}
set clock_means {}
foreach clock [all_clocks] {
  set values {}
  foreach {edge flag} {rise -rise_clock fall -fall_clock} {
    foreach pin [all_registers -clock_pins -edge_triggered $flag $clock] {
      set name [get_full_name $pin]
      dict set edges [get_name $clock] $name $edge
      if {[get_property [get_cells -of_objects $pin] is_macro]} continue
      set value [latency $pin $edge $clock]
      if {$value ne ""} { lappend values $value }
    }
  }
  if {[llength $values]} { dict set clock_means [get_name $clock] [mean $values] }
}

puts $report "\nClock latency at the port registers (ps), midway between early and late arrival,"
puts $report "and the largest offset of one register from the mean of its clock's registers."
puts $report [format "%-9s %-6s %-10s %9s %8s %8s %8s %10s %8s" \
                  interface dir clock registers min mean max "clock mean" offset]
dict for {interface directions} $sides {
  dict for {direction ports} $directions {
    if {$direction eq "input"} {
      set pins {}
      foreach pin [get_fanout -from $ports -endpoints_only] {
        foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
          if {[get_property $other is_register_clock]} { lappend pins $other }
        }
      }
    } else {
      set pins [lsearch -all -inline -not [lmap pin [get_fanin -to $ports -startpoints_only] {
        expr {[get_property $pin is_register_clock] ? $pin : ""}
      }] ""]
    }
    set by_clock {}
    foreach pin [lsort -unique $pins] {
      foreach clock [get_property $pin clocks] {
        set edge [expr {[dict exists $edges [get_name $clock] [get_full_name $pin]] ?
                        [dict get $edges [get_name $clock] [get_full_name $pin]] : "rise"}]
        set value [latency $pin $edge $clock]
        if {$value ne ""} { dict lappend by_clock [get_name $clock] $value }
      }
    }
    if {![dict size $by_clock]} {
      puts $report [format "%-9s %-6s %-10s %9s" $interface [string range $direction 0 2] - 0]
    }
    dict for {clock values} $by_clock {
      set clock_mean [dict get $clock_means $clock]
      set low  [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set offset [expr {abs($high - $clock_mean) > abs($low - $clock_mean) ? $high - $clock_mean : $low - $clock_mean}]
      puts $report [format "%-9s %-6s %-10s %9d %8.1f %8.1f %8.1f %10.1f %+8.1f" $interface \
                        [string range $direction 0 2] $clock [llength $values] $low [mean $values] $high \
                        $clock_mean $offset]
    }
  }
}
close $report
puts "wrote $::env(REPORT_FILE)"
