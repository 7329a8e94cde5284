# ==============================================================================
# check_skew.tcl    Clock skew, port register arrival and memory clock slew
# ==============================================================================

set corner $::env(CORNER)
set mode   $::env(MODE)

set tree_skew_limit 80.0
set port_skew_limit 25.0

set failures 0

proc result {rule ok detail} {
  if {!$ok} { incr ::failures }
  puts [format "%-5s %-2s %-5s %-24s %s" [expr {$ok ? "pass" : "FAIL"}] $::corner $::mode $rule $detail]
}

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

source [file join [file dirname [info script]] spares.tcl]
set spares [spare_cells $block]

read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  # The sign-off run's own extraction of this corner, when there is one
  if {!$routed} {
    utl::error CHK 31 "A SPEF was given for $layout, which is not routed."
  }
  read_spef $::env(SPEF_FILE)
  puts "note: parasitics from $::env(SPEF_FILE)"
} elseif {$routed} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  puts "note: parasitics extracted here from the routed wires"
} else {
  estimate_parasitics -placement
  puts "note: $layout is not routed, so wires are estimated from placement"
}

# A layout without a clock tree has no skew worth judging, so the check
# fails on it.
set tree_buffers 0
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      incr tree_buffers
    }
  }
}
result clock_tree [expr {$tree_buffers > 0}] "$tree_buffers buffers and inverters on clock nets"

# ------------------------------------------------------------------------------
# Latencies
# ------------------------------------------------------------------------------

# Memory clock pins, found by the macros' Liberty views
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

# A sink's latency is the arrival of its active edge, midway between early
# and late, less the clock's own edge time, in ps.
# Arrivals come first, since a generated clock's edges are known only once
# timing has been updated.
proc latency {pin edge clock} {
  set early [get_property $pin arrival_min_$edge]
  set late  [get_property $pin arrival_max_$edge]
  if {abs($early) > 1e20 || abs($late) > 1e20} { return "" }
  lassign [lmap time [$clock waveform] { sta::time_sta_ui $time }] rise fall
  expr {($early + $late) / 2.0 - ($edge eq "rise" ? $rise : $fall)}
}

# Registers of one clock, without the memories
proc latencies {clock_name} {
  set clock [lindex [get_clocks $clock_name] 0]
  set sinks {}
  foreach {edge flag} {rise -rise_clock fall -fall_clock} {
    foreach pin [all_registers -edge_triggered -clock_pins $flag $clock] {
      set name [get_full_name $pin]
      if {$name in $::memory_pins} continue
      set value [latency $pin $edge $clock]
      if {$value ne ""} { dict set sinks $name $value }
    }
  }
  return $sinks
}

proc spread {sinks} {
  set values [dict values $sinks]
  if {![llength $values]} { return {0.0 0.0 0.0} }
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  list [expr {$high - $low}] $low $high
}

proc describe {sinks} {
  lassign [spread $sinks] width low high
  format "%.1f ps over %d sinks (%.1f to %.1f)" $width [dict size $sinks] $low $high
}

# Spare flip-flops, whose clock pins are held low
proc spare_note {reason} {
  set flops    [dict get $::spares flops]
  set ordinary [dict get $::spares ordinary]
  puts "note: [llength $flops] spare flip-flops (spare_*) with clock, data and scan pins tied low: $reason"
  if {[llength $ordinary]} {
    puts "note: [llength $ordinary] cells named as spares are in use or not held by tie cells, so they count as ordinary cells [lrange $ordinary 0 2]"
  }
}

# The limit of a memory clock pin is its own max_transition in the macro's
# Liberty view, else the view's default.
proc clock_pin_limit {pin_name} {
  set cell [get_property [get_cells [file dirname $pin_name]] liberty_cell]
  set file [open [get_property $cell filename]]
  set text [string map {" " "" "\t" ""} [read $file]]
  close $file
  set scale [expr {[string first {time_unit:"1ns"} $text] >= 0 ? 1000.0 : 1.0}]
  regexp {default_max_transition:([0-9.eE+-]+)} $text -> limit
  set start [string first "pin([file tail $pin_name])" $text]
  if {$start >= 0} {
    set end [string first "pin(" $text [expr {$start + 4}]]
    regexp {max_transition:([0-9.eE+-]+)} [string range $text $start [expr {$end < 0 ? "end" : $end}]] -> limit
  }
  expr {$limit * $scale}
}

# ------------------------------------------------------------------------------
# Functional mode
# ------------------------------------------------------------------------------

if {$mode eq "func"} {
  set core [latencies core_clk]
  set lite [latencies lite_clk]

  # The memories take their clock on the rising edge. Not every memory clock
  # pin has a check of its own in Liberty, so they are read pin by pin.
  set memories {}
  foreach name $memory_pins {
    foreach clock [get_property [get_pins $name] clocks] {
      if {[get_name $clock] ni {core_clk lite_clk}} continue
      set value [latency [get_pins $name] rise $clock]
      if {$value ne ""} { dict set memories $name $value }
    }
  }

  # Core and lite trees with the memory clock pins
  set unclocked {}
  foreach name $memory_pins {
    if {![dict exists $memories $name]} { lappend unclocked $name }
  }
  result memory_clock_pins [expr {[llength $memory_pins] == 14 && ![llength $unclocked]}] \
      "[llength $memory_pins] found, [llength $unclocked] without a core or lite clock [lrange $unclocked 0 2]"

  set tree [dict merge $core $lite $memories]
  lassign [spread $tree] width
  result core_lite_skew [expr {[dict size $core] > 0 && $width <= $tree_skew_limit}] [describe $tree]
  puts "      core_clk registers    [describe $core]"
  puts "      lite_clk registers    [describe $lite]"
  puts "      memory clock pins     [describe $memories]"
  spare_note "no core or lite clock, no timed path"

  # Memory clock pin slew
  set over {}
  set worst_slew 0.0
  foreach name $memory_pins {
    set pin   [get_pins $name]
    set slew  [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set limit [clock_pin_limit $name]
    set latency [expr {[dict exists $memories $name] ? [format %.1f [dict get $memories $name]] : "-"}]
    puts [format "      %-34s latency %7s  slew %6.1f  limit %6.1f ps" $name $latency $slew $limit]
    set worst_slew [expr {max($worst_slew, $slew)}]
    if {$slew > $limit} { lappend over $name }
  }
  result memory_clock_slew [expr {![llength $over]}] \
      [format "worst %.1f ps, %d over their limit %s" $worst_slew [llength $over] [lrange $over 0 1]]

  # Registers on each interface's port paths against their clock's mean
  foreach {interface clock_name patterns} {
    pixels  core_clk {s_axis_pix_*}
    records core_clk {s_axis_rec_*}
    results core_clk {m_axis_res_*}
    lite    lite_clk {s_axil_* irq}
  } {
    set sinks [expr {$clock_name eq "core_clk" ? $core : $lite}]
    set mean  [expr {[tcl::mathop::+ 0.0 {*}[dict values $sinks]] / max(1, [dict size $sinks])}]

    set inputs  {}
    set outputs {}
    foreach port [get_ports $patterns] {
      if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
    }
    set clock_pins {}
    if {[llength $inputs]} {
      foreach pin [get_fanout -from $inputs -endpoints_only] {
        foreach other [get_pins -of_objects [$pin instance]] {
          if {[get_property $other is_register_clock]} { lappend clock_pins [get_full_name $other] }
        }
      }
    }
    if {[llength $outputs]} {
      foreach pin [get_fanin -to $outputs -startpoints_only] {
        if {[get_property $pin is_register_clock]} { lappend clock_pins [get_full_name $pin] }
      }
    }

    set count 0
    set worst 0.0
    set worst_name "-"
    foreach name [lsort -unique $clock_pins] {
      if {![dict exists $sinks $name]} continue
      incr count
      set offset [expr {[dict get $sinks $name] - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_name $name
      }
    }
    result port_registers_$interface [expr {$count > 0 && abs($worst) <= $port_skew_limit}] \
        [format "%d registers, worst %+.1f ps from the %s mean of %.1f ps (%s)" \
            $count $worst $clock_name $mean $worst_name]
  }
}

# ------------------------------------------------------------------------------
# Shift mode
# ------------------------------------------------------------------------------

if {$mode eq "shift"} {

  # Some timers pass no edge through a clock gate whose test enable is held
  # at 1 by case analysis, so scan_en is left free here. It selects no clock
  # path, and the latencies stay those of shift mode.
  unset_case_analysis [get_ports scan_en]

  set grouped {}
  for {set group 0} {$group < 4} {incr group} {
    set sinks [latencies shift_clk$group]
    lassign [spread $sinks] width
    result shift_group${group}_skew [expr {[dict size $sinks] > 0 && $width <= $tree_skew_limit}] \
        [describe $sinks]
    set grouped [dict merge $grouped $sinks]
  }

  # A scan flip-flop that no group clock reaches would drop out of its group
  # unseen. Spare flip-flops are no group's members until a fix joins them.
  spare_note "no group clock, no chain, no timed path, so shift_clocked leaves them out"
  set missing {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
    set name [string map {\\ ""} [$inst getName]]
    if {$name in [dict get $spares flops]} continue
    if {![dict exists $grouped $name/CLK]} { lappend missing $name }
  }
  result shift_clocked [expr {![llength $missing]}] \
      "[llength $missing] scan flip-flops without a group clock [lrange $missing 0 2]"
}

puts "$failures rules failed"
exit [expr {$failures > 0}]
