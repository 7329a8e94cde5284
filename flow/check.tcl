# ==============================================================================
# check.tcl    Placed database: macros, supplies and flow constraints
# ==============================================================================

set failures 0

proc result {rule ok detail} {
  puts [format "%-6s %-30s %s" [expr {$ok ? "pass" : "FAIL"}] $rule $detail]
  if {!$ok} { incr ::failures }
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
if {[info exists ::env(DEF_FILE)]} {
  foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF)] {
    read_lef $lef
  }
  read_def $::env(DEF_FILE)
} else {
  read_db $::env(DB_FILE)
}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set core  [$block getCoreArea]
set grid  [$tech getManufacturingGrid]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Each macro is fixed, lies inside the core on the manufacturing grid, and
# overlaps no other macro.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set faults {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "[$inst getName] leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "[$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$box xMax] > [$them xMin] &&
        [$box yMin] < [$them yMax] && [$box yMax] > [$them yMin]} {
      lappend faults "[$inst getName] overlaps [$other getName]"
    }
  }
}
result "macros legal" [expr {[llength $faults] == 0}] "[llength $macros] macros [lrange $faults 0 2]"

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result "supply pins connected" [expr {[llength $open_pins] == 0}] "[llength $open_pins] open [lrange $open_pins 0 2]"

foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net} message]}]
  result "grid $net connected" $ok [expr {$ok ? "" : $message}]
}

# ------------------------------------------------------------------------------
# Flow constraints
# ------------------------------------------------------------------------------

# Every query of the flow's SDC must find something.
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query checked_$query
  proc $query {args} [format {
    set found [checked_%s {*}$args]
    if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched [list %s {*}$args] }
    return $found
  } $query $query]
}
set read_ok [expr {![catch {read_sdc $::env(SDC_FILE)} message]}]
result "flow constraints read" $read_ok [expr {$read_ok ? "" : $message}]
result "flow constraints match" [expr {[llength $::unmatched] == 0}] \
    "[llength $::unmatched] empty queries [lrange $::unmatched 0 1]"

puts "$failures rules failed"
exit [expr {$failures > 0}]
