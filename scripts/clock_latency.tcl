# ==============================================================================
# clock_latency.tcl    Register clock latency from each clock port
# ==============================================================================

set corner $::env(CORNER)
set mode   $::env(MODE)

# ------------------------------------------------------------------------------
# Layout, corner and mode
# ------------------------------------------------------------------------------

set layout $::env(LAYOUT_FILE)
if {[string match *.def $layout]} {
  foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF)] {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set block [ord::get_db_block]

source $::env(PLATFORM_DIR)/setRC.tcl
if {![file exists $::env(SPEF_FILE)]} {
  puts "FAIL  no parasitics at $::env(SPEF_FILE)"
  exit 1
}
read_spef $::env(SPEF_FILE)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Some timers pass no edge through a clock gate whose test enable is held by
# case analysis, so scan_en is left free in shift mode. It selects no clock
# path there.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

puts "LATENCY $mode $corner (ps, parasitics from $::env(SPEF_FILE))"

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

set memory_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach mterm [$master getMTerms] {
    set port [get_lib_pins -quiet [$master getName]/[$mterm getName]]
    if {[llength $port] && [get_property $port is_clock]} {
      lappend memory_pins [string map {\\ ""} [$inst getName]]/[$mterm getName]
    }
  }
}

# ------------------------------------------------------------------------------
# Latency of a sink
# ------------------------------------------------------------------------------

# The latency of a sink is the arrival of its active edge less the clock's
# own edge time. For a generated clock the edge time is that of its waveform,
# so the latency counts from the master clock's port. Early and late
# arrivals carry the 5% derates, and their midpoint is taken as the nominal
# figure, as the skew check does.
#
# A sink whose clock passes an inverter, or whose cell samples on the falling
# pin edge, sees the clock's edge as the other transition at its pin. Of the
# two transitions, the one that lands soonest at or after the clock's edge is
# the active one, which holds while the latency is under half a period.
proc latency {pin edge clock} {
  lassign [lmap time [$clock waveform] { sta::time_sta_ui $time }] rise fall
  set edge_time [expr {$edge eq "rise" ? $rise : $fall}]
  set best ""
  foreach transition {rise fall} {
    set early [get_property $pin arrival_min_$transition]
    set late  [get_property $pin arrival_max_$transition]
    if {abs($early) > 1e20 || abs($late) > 1e20} continue
    set early [expr {$early - $edge_time}]
    set late  [expr {$late - $edge_time}]
    if {($early + $late) / 2.0 < 0} continue
    if {$best eq "" || $early + $late < [tcl::mathop::+ {*}$best]} {
      set best [list $early $late]
    }
  }
  return $best
}

proc summary {label port sinks} {
  set count [dict size $sinks]
  if {!$count} {
    puts [format "%-8s %-3s %-22s %-9s %6d" $::mode $::corner $label $port 0]
    return 0
  }
  set middles {}
  set earlies {}
  set lates   {}
  dict for {name pair} $sinks {
    lassign $pair early late
    lappend earlies $early
    lappend lates $late
    lappend middles [expr {($early + $late) / 2.0}]
  }
  set mean [expr {[tcl::mathop::+ {*}$middles] / $count}]
  set low  [tcl::mathfunc::min {*}$middles]
  set high [tcl::mathfunc::max {*}$middles]
  set deviation [expr {sqrt([tcl::mathop::+ 0.0 {*}[lmap value $middles { expr {($value - $mean) ** 2} }]] / $count)}]
  puts [format "%-8s %-3s %-22s %-9s %6d  mean %7.1f  min %7.1f  max %7.1f  spread %6.1f  sd %5.1f  early %7.1f  late %7.1f" \
            $::mode $::corner $label $port $count $mean $low $high [expr {$high - $low}] $deviation \
            [expr {[tcl::mathop::+ {*}$earlies] / $count}] [expr {[tcl::mathop::+ {*}$lates] / $count}]]
  return $count
}

# Port that a clock starts from. A generated clock is followed back through
# the cell that makes it to the clock at that cell's input.
proc clock_port {clock} {
  foreach source [get_property $clock sources] {
    if {[$source is_top_level_port]} { return [get_full_name $source] }
    foreach pin [get_pins -of_objects [$source instance] -filter "direction == input"] {
      foreach master [get_property $pin clocks] {
        if {[get_name $master] ne [get_name $clock]} { return [clock_port $master] }
      }
    }
  }
  return "-"
}

# ------------------------------------------------------------------------------
# Registers of each clock
# ------------------------------------------------------------------------------

# Generated clocks come first. A master clock also reaches the registers of
# its generated clocks in the timer, so it keeps only the sinks that no
# generated clock has taken.
proc by_kind {first second} {
  set order [expr {[$second is_generated] - [$first is_generated]}]
  expr {$order ? $order : [string compare [get_name $first] [get_name $second]]}
}

set reported 0
set taken [dict create]
foreach clock [lsort -command by_kind [all_clocks]] {
  set sinks {}
  foreach {edge flag} {rise -rise_clock fall -fall_clock} {
    foreach pin [all_registers -edge_triggered -clock_pins $flag $clock] {
      set name [get_full_name $pin]
      if {$name in $memory_pins || [dict exists $taken $name]} continue
      set value [latency $pin $edge $clock]
      if {$value ne ""} { dict set sinks $name $value }
    }
  }
  if {[$clock is_generated]} {
    foreach name [dict keys $sinks] { dict set taken $name 1 }
  }
  incr reported [summary "[get_name $clock] registers" [clock_port $clock] $sinks]

  set memories {}
  foreach name $memory_pins {
    if {[get_name $clock] ni [lmap other [get_property [get_pins $name] clocks] { get_name $other }]} continue
    if {[dict exists $taken $name]} continue
    set value [latency [get_pins $name] rise $clock]
    if {$value ne ""} { dict set memories $name $value }
  }
  if {[$clock is_generated]} {
    foreach name [dict keys $memories] { dict set taken $name 1 }
  }
  if {[dict size $memories]} {
    summary "[get_name $clock] memories" [clock_port $clock] $memories
  }
}

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# Capture mode times scan_en at its port budget. Its arrival at each load is
# taken from the port, and its buffer tree is walked from the port to the
# first cell that is no buffer or inverter.
proc scan_enable_tree {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      incr ::scan_enable_buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          scan_enable_tree [$output getNet] [expr {$depth + 1}]
        }
      }
    } else {
      incr ::scan_enable_loads
      set ::scan_enable_depth [expr {max($::scan_enable_depth, $depth)}]
      if {[[$iterm getMTerm] getName] ne "SE"} {
        lappend ::scan_enable_gates "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}

proc worst_path {kind args} {
  set path [lindex [find_timing_paths -path_delay $kind -sort_by_slack {*}$args] 0]
  if {$path eq ""} {
    puts "FAIL  no $kind path $args"
    exit 1
  }
  list [get_property $path slack] [get_full_name [get_property $path endpoint]]
}

if {$mode eq "capture"} {
  set scan_enable_buffers 0
  set scan_enable_loads   0
  set scan_enable_depth   0
  set scan_enable_gates   {}
  scan_enable_tree [$block findNet scan_en] 0

  set port [get_ports scan_en]
  set start_early [tcl::mathfunc::min {*}[lmap edge {rise fall} { get_property $port arrival_min_$edge }]]
  set start_late  [tcl::mathfunc::max {*}[lmap edge {rise fall} { get_property $port arrival_max_$edge }]]
  set earliest ""
  set latest   ""
  set loads 0
  foreach pin [get_fanout -from $port -endpoints_only] {
    set early [lmap edge {rise fall} { get_property $pin arrival_min_$edge }]
    set late  [lmap edge {rise fall} { get_property $pin arrival_max_$edge }]
    set early [lmap value $early { expr {abs($value) > 1e20 ? [continue] : $value} }]
    set late  [lmap value $late { expr {abs($value) > 1e20 ? [continue] : $value} }]
    if {![llength $early] || ![llength $late]} continue
    incr loads
    set low  [expr {[tcl::mathfunc::min {*}$early] - $start_early}]
    set high [expr {[tcl::mathfunc::max {*}$late] - $start_late}]
    if {$earliest eq "" || $low < [lindex $earliest 0]} { set earliest [list $low [get_full_name $pin]] }
    if {$latest eq "" || $high > [lindex $latest 0]} { set latest [list $high [get_full_name $pin]] }
  }
  if {!$loads || !$scan_enable_loads} {
    puts "FAIL  scan_en reaches no timing endpoint"
    exit 1
  }
  set test_gates [get_pins {u_clocks.u_test_gate1.u_icg/ENA u_clocks.u_test_gate2.u_icg/ENA
                            u_clocks.u_test_gate3.u_icg/ENA}]
  set label [format "%-8s %-3s %-22s %-9s" $mode $corner "scan_en tree" scan_en]
  puts [format "%s %6d  buffers %d  depth %d" $label $scan_enable_loads $scan_enable_buffers $scan_enable_depth]
  set label [format "%-8s %-3s %-22s %-9s %6d" $mode $corner "scan_en endpoints" scan_en $loads]
  puts [format "%s  earliest %7.1f  at %s" $label {*}$earliest]
  puts [format "%s  latest   %7.1f  at %s" $label {*}$latest]
  puts [format "%s  setup    %7.1f  at %s" $label {*}[worst_path max -from $port]]
  puts [format "%s  hold     %7.1f  at %s" $label {*}[worst_path min -from $port]]
  puts [format "%s  setup    %7.1f  at %s (test clock gates)" $label {*}[worst_path max -from $port -to $test_gates]]
  puts [format "%s  hold     %7.1f  at %s (test clock gates)" $label {*}[worst_path min -from $port -to $test_gates]]

  # Loads other than scan enables, which the multicycle into the test clock
  # gates must pass through
  foreach pin [lsort $scan_enable_gates] {
    set label [format "%-8s %-3s %-22s %-9s" $mode $corner "scan_en gate" [string map {\\ ""} $pin]]
    puts [format "%s  setup %7.1f  hold %7.1f  at %s" $label \
              [lindex [worst_path max -from $port -through [get_pins $pin]] 0] \
              [lindex [worst_path min -from $port -through [get_pins $pin]] 0] \
              [lindex [worst_path max -from $port -through [get_pins $pin]] 1]]
  }
}

puts "$reported registers reported"
exit [expr {$reported == 0}]
