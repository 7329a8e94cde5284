# ==============================================================================
# bump_sources.tcl    Bump feed points on the M9 straps
# ==============================================================================

foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]

# Bumps stand on a 50 um grid from 25 um past the lower-left corner, VDD
# where the row and column numbers add up to an even number.
set pitch  50.0
set offset 25.0

# A feed point on the strap's edge could be read as off the wire, so points
# keep this far inside it.
set inset 0.05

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

proc clamp {value low high} {
  expr {min(max($value, $low), $high)}
}

set sources [dict create VDD {} VSS {}]
set worst 0.0
for {set column 0} {$offset + $column * $pitch < [$die xMax] / $dbu} {incr column} {
  for {set row 0} {$offset + $row * $pitch < [$die yMax] / $dbu} {incr row} {
    set x   [expr {$offset + $column * $pitch}]
    set y   [expr {$offset + $row * $pitch}]
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set best {}
    foreach box [strap_boxes $net] {
      lassign $box x0 y0 x1 y1
      set px [clamp $x [expr {$x0 + $inset}] [expr {$x1 - $inset}]]
      set py [clamp $y [expr {$y0 + $inset}] [expr {$y1 - $inset}]]
      set distance [expr {hypot($px - $x, $py - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $px $py]
      }
    }
    if {$best eq ""} {
      utl::error FLW 301 "Net $net has no M9 strap."
    }
    lassign $best distance px py
    set worst [expr {max($worst, $distance)}]
    dict lappend sources $net [format {["M9", %.3f, %.3f]} $px $py]
  }
}

puts [format "Farthest feed point from its bump centre: %.2f um" $worst]
foreach net {VDD VSS} {
  puts "sources.$net = \[[join [dict get $sources $net] {, }]\]"
}
