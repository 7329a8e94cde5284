# ==============================================================================
# outline.tcl    Outline from the synthesized area
# ==============================================================================

source $::env(DESIGN_DIR)/scan.tcl

set target_utilization 0.53
set margin             1.08

set block [ord::get_db_block]
set db    [ord::get_db]

proc master_area {master} {
  expr {[$master getWidth] * [$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])**2}
}

# ------------------------------------------------------------------------------
# Areas after scan replacement
# ------------------------------------------------------------------------------

set cell_area  0.0
set scan_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[is_scan_candidate $inst]} {
    set twin [$db findMaster [scan_master [$master getName]]]
    set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
  }
}
set needed [expr {$cell_area + $scan_area + $macro_area}]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# With W = 1.5 H and a keep-out of W/4 by H/3, the placeable core area is
# (W - 2m)(H - 2m) - W H / 12 = 1.375 H^2 - 5 m H + 4 m^2. The row count is
# 4 modulo 8, which puts the core's north edge on the 48 nm pin grid of the
# macros and lets the north banks stand flush with it.
if {[info exists ::env(OUTLINE_UM)] && $::env(OUTLINE_UM) ne ""} {
  lassign $::env(OUTLINE_UM) width height
  puts "Outline fixed by OUTLINE_UM"
} else {
  set free   [expr {$needed / $target_utilization}]
  set height [expr {(5 * $margin + sqrt(25 * $margin**2 - 5.5 * (4 * $margin**2 - $free))) / 2.75}]
  set rows   [expr {8 * int(round((($height - 2 * $margin) / 0.27 - 4) / 8.0)) + 4}]
  set height [expr {2 * $margin + 0.27 * $rows}]
  set width  [expr {0.216 * ceil(1.5 * $height / 0.216)}]
}
set keepout     [expr {$width * $height / 12.0}]
set core_area   [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
set utilization [expr {$needed / ($core_area - $keepout)}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                          [expr {$width - $margin}] [expr {$height - $margin}]]

set report [open $::env(REPORTS_DIR)/outline.txt w]
foreach {label value} [list \
    "Standard cells, um2"        [format %.1f $cell_area] \
    "Scan replacement, um2"      [format %.1f $scan_area] \
    "Macros, um2"                [format %.1f $macro_area] \
    "Outline, um"                [format "%.3f x %.3f" $width $height] \
    "Core less keep-out, um2"    [format %.1f [expr {$core_area - $keepout}]] \
    "Starting utilization, %"    [format %.1f [expr {100 * $utilization}]]] {
  puts $report [format "%-28s %s" $label $value]
  puts [format "%-28s %s" $label $value]
}
close $report
