# ==============================================================================
# shift_power.tcl    Shift power of random data and its static drop
# ==============================================================================

set drop_limit   3.0
set power_margin 1.25
set bump_pitch   50.0
set bump_offset  25.0

set output   $::env(OUTPUT_DIR)
set failures 0

proc result {rule ok detail} {
  if {!$ok} { incr ::failures }
  puts [format "%-5s %-20s %s" [expr {$ok ? "pass" : "FAIL"}] $rule $detail]
}

# ------------------------------------------------------------------------------
# Layout and shift activity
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
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# Supply of the corner, as its cell libraries state it
set file [open [lindex $::env(LIB_FILES) 0] rb]
set text [read $file]
close $file
if {[string match *.gz [lindex $::env(LIB_FILES) 0]]} { set text [zlib gunzip $text] }
regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> supply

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

# The platform gives the top grid layers no resistance, and the drop
# analysis refuses a layer without one. The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

if {$routed} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
  puts "note: $layout is not routed, so wires are estimated from placement"
}

# The simulator's SAIF names only the top level's nets, which the power
# analysis finds on no cell pin. The dump holds every cell's pins instead.
read_vcd -scope $::env(VCD_SCOPE) $::env(VCD_FILE)

with_output_to_variable annotation { report_activity_annotation }
regexp -line {^vcd\s+(\d+)} $annotation -> annotated
regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated
set annotated_pct [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
result activity [expr {$annotated_pct >= 95.0}] [format "%.1f%% of %d pins from the shift simulation" \
    $annotated_pct [expr {$annotated + $unannotated}]]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Memory powers are the specification's estimates, with every memory active,
# in place of the typical-only Liberty views.
set file [open $::env(LIMITS_FILE)]
set limits [read $file]
close $file

set power    [sta::design_power [sta::cmd_corner]]
set cell_mw  [expr {1e3 * ([lindex $power 3] - [lindex $power 19])}]
set macro_mw 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp -line "^macro_mw\\.$master\\s*=\\s*(\[0-9.\]+)" $limits -> estimate]} {
    error "no power estimate for the memory $master"
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$estimate * 1e-3}]
  set macro_mw [expr {$macro_mw + $estimate}]
}
set shift_mw [expr {$cell_mw + $macro_mw}]
puts [format "Shift power %.2f mW (cells %.2f mW, memories %.2f mW)" $shift_mw $cell_mw $macro_mw]

# Spare cells hold every input at a tie, so they should draw leakage alone.
source [file join [file dirname [info script]] spares.tcl]
set spares [spare_cells $block]
set spare_uw      0.0
set spare_leak_uw 0.0
foreach name [concat [dict get $spares flops] [dict get $spares cells]] {
  set power [sta::instance_power [lindex [get_cells $name] 0] [sta::cmd_corner]]
  set spare_uw      [expr {$spare_uw + 1e6 * [lindex $power 3]}]
  set spare_leak_uw [expr {$spare_leak_uw + 1e6 * [lindex $power 2]}]
}
puts [format "note: %d spare flip-flops and %d other spare cells (spare_*) with every input tied draw %.1f uW, %.1f uW of it leakage" \
          [llength [dict get $spares flops]] [llength [dict get $spares cells]] $spare_uw $spare_leak_uw]
if {[llength [dict get $spares ordinary]]} {
  puts "note: [llength [dict get $spares ordinary]] cells named as spares are in use or not held by tie cells, so they count as ordinary cells [lrange [dict get $spares ordinary] 0 2]"
}

# The sustained workload's power is sign-off's own figure. Without it the
# drop is still computed, but the check cannot conclude.
set workload_mw ""
if {[file exists $::env(WORKLOAD_REPORT)]} {
  set file [open $::env(WORKLOAD_REPORT)]
  regexp {"power_mw"\s*:\s*([0-9.eE+-]+)} [read $file] -> workload_mw
  close $file
}
result workload_power [expr {$workload_mw ne ""}] \
    [expr {$workload_mw eq "" ? "no power_mw in $::env(WORKLOAD_REPORT)" : "$workload_mw mW"}]

# Drop is linear in power, so the drop of the shift activity is scaled to
# the larger power with its margin.
set reference_mw [expr {$workload_mw eq "" ? $shift_mw : max($shift_mw, $workload_mw)}]
set scale [expr {$power_margin * $reference_mw / $shift_mw}]
puts [format "Drop scaled by %.3f to %.2f mW (%.2f times the larger power)" $scale \
    [expr {$scale * $shift_mw}] $power_margin]

# ------------------------------------------------------------------------------
# Bump sources
# ------------------------------------------------------------------------------

# Bumps stand on a checkerboard, VDD where the column and row indices have
# an even sum. Each feeds the M9 strap of its own net at the point nearest
# its centre.
proc strap_boxes {net_name} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $::dbu} }]
      }
    }
  }
  return $boxes
}

set die     [$block getDieArea]
set sources {VDD {} VSS {}}
set farthest 0.0
for {set column 0} {$bump_offset + $column * $bump_pitch < [$die xMax] / $dbu} {incr column} {
  for {set row 0} {$bump_offset + $row * $bump_pitch < [$die yMax] / $dbu} {incr row} {
    set x [expr {$bump_offset + $column * $bump_pitch}]
    set y [expr {$bump_offset + $row * $bump_pitch}]
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set best ""
    foreach box [strap_boxes $net] {
      lassign $box x0 y0 x1 y1
      set px [expr {min(max($x, $x0), $x1)}]
      set py [expr {min(max($y, $y0), $y1)}]
      set distance [expr {hypot($px - $x, $py - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $px $py [expr {$x1 - $x0}]]
      }
    }
    if {$best eq ""} { error "no M9 strap of $net for the bump at $x $y" }
    dict lappend sources $net [lrange $best 1 end]
    set farthest [expr {max($farthest, [lindex $best 0])}]
  }
}
puts [format "%d VDD and %d VSS bumps, fed at most %.1f um from their centres" \
    [llength [dict get $sources VDD]] [llength [dict get $sources VSS]] $farthest]

# ------------------------------------------------------------------------------
# Static drop per rail
# ------------------------------------------------------------------------------

foreach net {VDD VSS} {
  set level [expr {$net eq "VDD" ? $supply : 0.0}]
  set file [open $output/$net.sources w]
  foreach source [dict get $sources $net] {
    lassign $source x y width
    puts $file [format "%.3f, %.3f, %.3f, %.3f" $x $y $width $level]
  }
  close $file

  analyze_power_grid -net $net -vsrc $output/$net.sources -voltage_file $output/$net.voltage.csv

  set file [open $output/$net.voltage.csv]
  gets $file
  set worst 0.0
  while {[gets $file line] >= 0} {
    set volts [lindex [split $line ,] end]
    set worst [expr {max($worst, abs($volts - $level))}]
  }
  close $file
  set drop_pct [expr {100.0 * $worst * $scale / $supply}]
  result ${net}_drop [expr {$drop_pct <= $drop_limit}] \
      [format "%.2f%% of %.2f V at %.2f mW (%.2f%% at the shift power alone), limit %.1f%%" \
          $drop_pct $supply [expr {$scale * $shift_mw}] [expr {100.0 * $worst / $supply}] $drop_limit]
  puts "FIGURE shift_ir_drop_[string tolower $net]_pct [format %.2f $drop_pct]"
}
puts "FIGURE shift_power_mw [format %.2f $shift_mw]"

puts "$failures rules failed"
exit [expr {$failures > 0}]
