# ==============================================================================
# spares.tcl    Spare cell clusters on the global placement
# ==============================================================================

# The flow sources this hook inside a proc, so the state that the procs
# below share lives in the namespace spares.
namespace eval spares {
  variable block [ord::get_db_block]
  variable dbu   [$block getDbUnitsPerMicron]
}

proc spares::dbu {um} {
  variable dbu
  expr {round($um * $dbu)}
}

proc spares::um {value} {
  variable dbu
  expr {$value / double($dbu)}
}

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# Grid pitch, the reach that the added points serve, the macros' halo (that
# of the taps and the macro grid), the pin-access strip along each core edge
# and the room that a grid point needs around it, all in um
set pitch_um      20.0
set reach_um      18.0
set halo_um       2.0
set edge_strip_um 2.16
set point_room_um 3.0

# One cluster: kind, master, count and the tie of each input. Every input is
# held so that the spare's output rests low. The flip-flops' clock, data,
# scan data and scan enable are held low, so that they are neither tree sinks
# nor chain members.
set cluster_cells {
  inv   INVx1_ASAP7_75t_L   2 {A hi}
  buf   BUFx2_ASAP7_75t_L   2 {A lo}
  nand2 NAND2x1_ASAP7_75t_L 2 {A hi B hi}
  nor2  NOR2x1_ASAP7_75t_L  2 {A hi B hi}
  xor2  XOR2x1_ASAP7_75t_L  2 {A lo B lo}
  xnor2 XNOR2x1_ASAP7_75t_L 2 {A lo B hi}
  nand3 NAND3x1_ASAP7_75t_L 1 {A hi B hi C hi}
  nor3  NOR3x1_ASAP7_75t_L  1 {A hi B hi C hi}
  aoi22 AOI22x1_ASAP7_75t_L 1 {A1 hi A2 hi B1 hi B2 hi}
  oai22 OAI22x1_ASAP7_75t_L 1 {A1 hi A2 hi B1 hi B2 hi}
  maj   MAJx2_ASAP7_75t_L   1 {A lo B lo C lo}
  sdfh  SDFHx1_ASAP7_75t_L  2 {CLK lo D lo SE lo SI lo}
}
set tie_cells {
  tielo TIELOx1_ASAP7_75t_L L lo
  tiehi TIEHIx1_ASAP7_75t_L H hi
}

set db    [ord::get_db]
set block $spares::block
foreach {kind master count ties} [concat $cluster_cells $tie_cells] {
  if {[$db findMaster $master] eq "NULL"} { utl::error FLW 211 "Spare master $master is missing." }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    utl::error FLW 212 "The placement already holds spare [$inst getName]."
  }
}

# ------------------------------------------------------------------------------
# Zones and rows
# ------------------------------------------------------------------------------

# No spare may stand in the keep-out (the placement blockages), in a macro's
# halo or in the pin-access strip along a core edge. The channels between
# row-buffer banks hold no rows, so the rows leave them out.
set core [$block getCoreArea]
set spares::core_x0 [$core xMin]
set spares::core_y0 [$core yMin]
set spares::core_x1 [$core xMax]
set spares::core_y1 [$core yMax]
set spares::zones {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend spares::zones [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set halo [spares::dbu $halo_um]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend spares::zones [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                             [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set strip [spares::dbu $edge_strip_um]
lappend spares::zones \
    [list $spares::core_x0 $spares::core_y0 [expr {$spares::core_x0 + $strip}] $spares::core_y1] \
    [list [expr {$spares::core_x1 - $strip}] $spares::core_y0 $spares::core_x1 $spares::core_y1] \
    [list $spares::core_x0 $spares::core_y0 $spares::core_x1 [expr {$spares::core_y0 + $strip}]] \
    [list $spares::core_x0 [expr {$spares::core_y1 - $strip}] $spares::core_x1 $spares::core_y1]

# Row pieces by their lower edge: x range, orientation and site width
set spares::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
array unset spares::rows
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend spares::rows([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set spares::room [spares::dbu $point_room_um]

proc spares::in_zone {x0 y0 x1 y1} {
  variable zones
  foreach zone $zones {
    lassign $zone a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { return 1 }
  }
  return 0
}

# Row piece under a point, or {}
proc spares::row_piece {x y} {
  variable rows
  variable core_y0
  variable row_height
  set row_y [expr {$y - ($y - $core_y0) % $row_height}]
  if {![info exists rows($row_y)]} { return {} }
  foreach piece $rows($row_y) {
    lassign $piece a0 a1
    if {$x >= $a0 && $x < $a1} { return [list $row_y {*}$piece] }
  }
  return {}
}

# A point needs rows all around it, clear of every zone.
proc spares::point_is_valid {x y} {
  variable room
  set x0 [expr {$x - $room}]
  set x1 [expr {$x + $room}]
  set y0 [expr {$y - $room}]
  set y1 [expr {$y + $room}]
  if {[in_zone $x0 $y0 $x1 $y1]} { return 0 }
  foreach {px py} [list $x $y $x0 $y0 $x1 $y0 $x0 $y1 $x1 $y1] {
    if {![llength [row_piece $px $py]]} { return 0 }
  }
  return 1
}

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

# A lattice at half the pitch spans the core. Grid points are the centres of
# the pitch's cells, at odd lattice indices, and a point without room is
# dropped. Lattice nodes next to a dropped point stand along the skipped
# zones; they are added, the most useful first, while some register lies
# beyond the reach from every point.
set spares::columns [expr {max(1, round(($spares::core_x1 - $spares::core_x0) / double([spares::dbu $pitch_um])))}]
set spares::lines   [expr {max(1, round(($spares::core_y1 - $spares::core_y0) / double([spares::dbu $pitch_um])))}]
set spares::step_x  [expr {($spares::core_x1 - $spares::core_x0) / (2.0 * $spares::columns)}]
set spares::step_y  [expr {($spares::core_y1 - $spares::core_y0) / (2.0 * $spares::lines)}]

proc spares::lattice_point {i j} {
  variable core_x0
  variable core_y0
  variable step_x
  variable step_y
  list [expr {round($core_x0 + $i * $step_x)}] [expr {round($core_y0 + $j * $step_y)}]
}

set columns $spares::columns
set lines   $spares::lines
set points  {}
set dropped {}
for {set j 1} {$j < 2 * $lines} {incr j 2} {
  for {set i 1} {$i < 2 * $columns} {incr i 2} {
    lassign [spares::lattice_point $i $j] x y
    if {[spares::point_is_valid $x $y]} {
      lappend points [list $i $j $x $y grid]
    } else {
      lappend dropped [list $i $j]
    }
  }
}
set grid_points [llength $points]

set candidates {}
foreach slot $dropped {
  lassign $slot i j
  foreach {di dj} {-1 -1 0 -1 1 -1 -1 0 1 0 -1 1 0 1 1 1} {
    set ci [expr {$i + $di}]
    set cj [expr {$j + $dj}]
    if {$ci < 1 || $cj < 1 || $ci >= 2 * $columns || $cj >= 2 * $lines} continue
    if {$ci % 2 && $cj % 2} continue
    if {[list $ci $cj] in $candidates} continue
    if {[spares::point_is_valid {*}[spares::lattice_point $ci $cj]]} { lappend candidates [list $ci $cj] }
  }
}
set candidates [lsort -integer -index 1 [lsort -integer -index 0 $candidates]]

# Registers at their global places: every instance with a clock pin, macros
# aside
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] eq "NULL"} continue
  set box [$inst getBBox]
  lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
if {![llength $registers]} { utl::error FLW 213 "The placement has no registers." }

set reach [spares::dbu $reach_um]
set far {}
foreach register $registers {
  lassign $register x y
  set served 0
  foreach point $points {
    if {hypot([lindex $point 2] - $x, [lindex $point 3] - $y) <= $reach} {
      set served 1
      break
    }
  }
  if {!$served} { lappend far $register }
}
while {[llength $far] && [llength $candidates]} {
  set best ""
  set best_count 0
  foreach candidate $candidates {
    lassign [spares::lattice_point {*}$candidate] x y
    set count 0
    foreach register $far {
      if {hypot([lindex $register 0] - $x, [lindex $register 1] - $y) <= $reach} { incr count }
    }
    if {$count > $best_count} {
      set best $candidate
      set best_count $count
    }
  }
  if {$best eq ""} break
  lassign [spares::lattice_point {*}$best] x y
  lappend points [list {*}$best $x $y edge]
  set candidates [lsearch -all -inline -not -exact $candidates $best]
  set far [lmap register $far {
    expr {hypot([lindex $register 0] - $x, [lindex $register 1] - $y) <= $reach ? [continue] : $register}
  }]
}
utl::info FLW 214 [format "Spare grid: %d x %d cells of %.2f x %.2f um, %d points on the grid, %d dropped, %d along the zones." \
    $columns $lines [spares::um [expr {2 * $spares::step_x}]] [spares::um [expr {2 * $spares::step_y}]] \
    $grid_points [llength $dropped] [expr {[llength $points] - $grid_points}]]
if {[llength $far]} {
  utl::warn FLW 215 "[llength $far] registers lie beyond $reach_um um from every spare grid point."
}

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------

# A cluster's cells are laid side by side in the four rows nearest its point,
# the rows filled to even widths, and the detailed placement legalizes them
# with the rest. Every cell but the flip-flops is dont_touch, so that no
# later repair sizes or removes it. The flip-flops stay free, since a
# dont_touch flip-flop stops the tree builder. The tie nets stay free too,
# because a metal fix must take spare inputs off them.
set members {}
foreach {kind master count ties} $cluster_cells {
  for {set n 1} {$n <= $count} {incr n} {
    lappend members [list ${kind}_$n [$db findMaster $master] $ties]
  }
}
foreach {kind master pin value} $tie_cells {
  lappend members [list $kind [$db findMaster $master] [list $pin $value]]
}
set members [lsort -integer -decreasing -command {apply {{a b} {
  expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}
}}} $members]

set row_height $spares::row_height
set cluster_count 0
set cell_count    0
set report [open $::env(REPORTS_DIR)/3_spares.rpt w]
puts $report [format "%-16s %-5s %9s %9s" cluster point x_um y_um]
foreach point [lsort -integer -index 1 [lsort -integer -index 0 $points]] {
  lassign $point i j x y origin
  set cluster [format "spare_c%02d_r%02d" $i $j]
  puts $report [format "%-16s %-5s %9.3f %9.3f" $cluster $origin [spares::um $x] [spares::um $y]]

  set row_index [expr {round(($y - $row_height / 2.0 - $spares::core_y0) / double($row_height))}]
  set slots {}
  foreach offset {0 1 -1 2} {
    lappend slots [list [expr {$spares::core_y0 + ($row_index + $offset) * $row_height}] 0 {}]
  }
  foreach member $members {
    set slots [lsort -integer -index 1 $slots]
    lassign [lindex $slots 0] row_y width cells
    lset slots 0 [list $row_y [expr {$width + [[lindex $member 1] getWidth]}] [concat $cells [list $member]]]
  }

  set nets {}
  foreach value {lo hi} {
    set net [odb::dbNet_create $block ${cluster}_tie_$value]
    $net setSigType SIGNAL
    dict set nets $value $net
  }
  foreach slot $slots {
    lassign $slot row_y width cells
    set piece [spares::row_piece $x $row_y]
    if {![llength $piece]} { utl::error FLW 216 "Cluster $cluster has no row at [spares::um $row_y] um." }
    lassign $piece - a0 a1 orient site
    set cell_x [expr {$a0 + (($x - $width / 2 - $a0) / $site) * $site}]
    foreach member $cells {
      lassign $member name master ties
      set inst [odb::dbInst_create $block $master ${cluster}_$name]
      foreach {pin value} $ties {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { utl::error FLW 217 "[$master getName] has no pin $pin." }
        $iterm connect [dict get $nets $value]
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
          utl::error FLW 218 "Input [[$iterm getMTerm] getName] of [$master getName] has no tie."
        }
      }
      if {![string match sdfh_* $name]} { $inst setDoNotTouch 1 }
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus PLACED
      set cell_x [expr {$cell_x + [$master getWidth]}]
      incr cell_count
    }
  }
  incr cluster_count
}
close $report
global_connect

utl::info FLW 219 "Spares: $cluster_count clusters ($grid_points on the grid,\
    [expr {$cluster_count - $grid_points}] along the zones), $cell_count cells."
