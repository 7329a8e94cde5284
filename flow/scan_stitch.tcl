# ==============================================================================
# scan_stitch.tcl    Scan chains stitched by location
# ==============================================================================

source $::env(DESIGN_DIR)/scan.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set chains_per_group 4
set column_pitch     [expr {20.0 * $dbu}]

# ------------------------------------------------------------------------------
# Scan flip-flops by group
# ------------------------------------------------------------------------------

# Spare flip-flops (spare_*) hold their clock and scan pins on tie cells and
# join a chain only by a local cut in a later fix, so they are passed over.
set members {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] eq "NULL" || [string match spare_* [$inst getName]]} continue
  set group [clock_group $inst]
  if {$group < 0} {
    utl::error FLW 201 "Scan flip-flop [$inst getName] takes no group clock."
  }
  lassign [$inst getLocation] x y
  dict lappend members $group [list $inst $x $y [string match SDFL* [$master getName]]]
}
if {[dict size $members] != 4} {
  utl::error FLW 202 "Scan flip-flops fall into [dict size $members] groups, not 4."
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# A group is cut into four slices of equal count from west to east. Each
# slice is walked in an even number of columns, down the first and up the
# next. A chain then starts and ends at the north edge, near the scan pins.
# Falling-edge flip-flops come first in their chain, which then needs no
# lockup latch.
proc chain_order {flops column_pitch} {
  set xs [lmap flop $flops { lindex $flop 1 }]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set columns [expr {2 * max(1, int(round(($x1 - $x0) / (2.0 * $column_pitch))))}]
  set step    [expr {max(1.0, double($x1 - $x0 + 1) / $columns)}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y falling
    set column [expr {min($columns - 1, int(($x - $x0) / $step))}]
    set along  [expr {$column % 2 ? $y : -$y}]
    lappend keyed [list [expr {!$falling}] $column $along $inst]
  }
  lmap entry [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 -integer $keyed]]] {
    lindex $entry 3
  }
}

set chains {}
foreach group [lsort -integer [dict keys $members]] {
  set flops [lsort -index 1 -integer [dict get $members $group]]
  set count [llength $flops]
  for {set chain 0} {$chain < $chains_per_group} {incr chain} {
    set first [expr {$chain * $count / $chains_per_group}]
    set last  [expr {($chain + 1) * $count / $chains_per_group - 1}]
    lappend chains [chain_order [lrange $flops $first $last] $column_pitch]
  }
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

proc net_of_output {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 203 "Port $name is missing." }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set scan_enable [port_net scan_en]
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]

set index 0
foreach chain $chains {
  set net [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $net
    set net [net_of_output $inst]
    puts $listing "$index [$inst getName]"
  }

  # The chain's last output replaces the constant that held scan_out.
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL"} {
    set iterms [$old getITerms]
    if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
      odb::dbInst_destroy [[lindex $iterms 0] getInst]
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  puts [format "Scan chain %2d: group %d, %5d flip-flops" $index [expr {$index / 4}] [llength $chain]]
  incr index
}
close $listing
