# ==============================================================================
# spare_cells.tcl    Spare cells for metal-only ECOs, as a placement ECO
# ==============================================================================

set start_db  $::env(START_DB)
set spare_dir $::env(SPARE_DIR)
set routed    [expr {[info exists ::env(SPARE_ROUTE)] ? $::env(SPARE_ROUTE) : 1}]
file mkdir $spare_dir

set_thread_count $::env(THREADS)

set step_times {}
set step_start [clock milliseconds]
proc step_done {name} {
  set now [clock milliseconds]
  lappend ::step_times $name [expr {($now - $::step_start) / 1000.0}]
  puts [format "step %-24s %8.1f s" $name [expr {($now - $::step_start) / 1000.0}]]
  set ::step_start $now
}

proc fail {message} {
  puts "SPARE ECO FAILED: $message"
  exit 1
}

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# Grid pitch, the reach that the extra points along the skipped zones serve,
# the macros' halo (that of the taps and the macro grid), the pin-access
# strip along each core edge, and the room that a grid point needs in the
# rows around it, all in um
set pitch_um        20.0
set reach_um        18.0
set halo_um         2.0
set edge_strip_um   2.16
set point_room_um   3.0

# One cluster: kind, master, count, and the tie of each input. Every input
# is held so that the spare's output rests low; the flip-flops' clock, data,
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

# ------------------------------------------------------------------------------
# Start layout
# ------------------------------------------------------------------------------

if {$routed} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
}
read_db $start_db

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
proc dbu {um} { expr {round($um * $::dbu)} }
proc um {value} { expr {$value / double($::dbu)} }

foreach {kind master count ties} $cluster_cells {
  if {[$db findMaster $master] eq "NULL"} { fail "master $master is missing" }
}
foreach {kind master pin value} $tie_cells {
  if {[$db findMaster $master] eq "NULL"} { fail "master $master is missing" }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { fail "the start already holds spare [$inst getName]" }
}
step_done read

# ------------------------------------------------------------------------------
# Skipped zones and rows
# ------------------------------------------------------------------------------

# Zones where no spare may stand: the keep-out (the placement blockages),
# each macro with its halo, and the pin-access strip along each core edge.
# The channels between row-buffer banks hold no rows, so the rows leave
# them out.
set core [$block getCoreArea]
set zones {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend zones [list keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set halo [dbu $halo_um]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend zones [list macro [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                     [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set strip [dbu $edge_strip_um]
lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] core_x0 core_y0 core_x1 core_y1
lappend zones [list edge $core_x0 $core_y0 [expr {$core_x0 + $strip}] $core_y1] \
              [list edge [expr {$core_x1 - $strip}] $core_y0 $core_x1 $core_y1] \
              [list edge $core_x0 $core_y0 $core_x1 [expr {$core_y0 + $strip}]] \
              [list edge $core_x0 [expr {$core_y1 - $strip}] $core_x1 $core_y1]

proc in_zone {x0 y0 x1 y1} {
  foreach zone $::zones {
    lassign $zone - a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { return 1 }
  }
  return 0
}

# Rows by their lower edge, each a list of pieces
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
array unset rows
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_ys [lsort -integer [array names rows]]

proc in_rows {x y} {
  set y0 [expr {$y - ($y - $::core_y0) % $::row_height}]
  if {![info exists ::rows($y0)]} { return 0 }
  foreach piece $::rows($y0) {
    lassign $piece a0 a1
    if {$x >= $a0 && $x < $a1} { return 1 }
  }
  return 0
}

# A grid point needs rows around it, clear of every zone.
set room [dbu $point_room_um]
proc point_is_valid {x y} {
  set x0 [expr {$x - $::room}]
  set x1 [expr {$x + $::room}]
  set y0 [expr {$y - $::room}]
  set y1 [expr {$y + $::room}]
  if {[in_zone $x0 $y0 $x1 $y1]} { return 0 }
  foreach {px py} [list $x $y $x0 $y0 $x1 $y0 $x0 $y1 $x1 $y1] {
    if {![in_rows $px $py]} { return 0 }
  }
  return 1
}
step_done zones

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

# A lattice at half the pitch spans the core. Grid points are the centres of
# the pitch's cells, at odd lattice indices; a point whose cell is skipped is
# dropped. Points at the lattice's other nodes next to a dropped one stand
# along the skipped zones, and are added, the most useful first, while some
# register lies farther than the reach from every point.
set columns [expr {max(1, round(($core_x1 - $core_x0) / double([dbu $pitch_um])))}]
set lines   [expr {max(1, round(($core_y1 - $core_y0) / double([dbu $pitch_um])))}]
set step_x  [expr {($core_x1 - $core_x0) / (2.0 * $columns)}]
set step_y  [expr {($core_y1 - $core_y0) / (2.0 * $lines)}]
proc lattice_point {i j} {
  list [expr {round($::core_x0 + $i * $::step_x)}] [expr {round($::core_y0 + $j * $::step_y)}]
}

set points {}
set dropped {}
for {set j 1} {$j < 2 * $lines} {incr j 2} {
  for {set i 1} {$i < 2 * $columns} {incr i 2} {
    lassign [lattice_point $i $j] x y
    if {[point_is_valid $x $y]} {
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
    if {[lsearch -exact $candidates [list $ci $cj]] >= 0} continue
    lassign [lattice_point $ci $cj] x y
    if {[point_is_valid $x $y]} { lappend candidates [list $ci $cj] }
  }
}
set candidates [lsort -integer -index 1 [lsort -integer -index 0 $candidates]]

# Registers: every instance with a clock pin, macros aside
proc is_register {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL"}
}
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set registers {}
foreach inst [$block getInsts] {
  if {[is_register $inst]} { lappend registers [list [$inst getName] {*}[centre $inst]] }
}
if {![llength $registers]} { fail "the start has no registers" }

proc distance {x0 y0 x1 y1} { expr {hypot($x1 - $x0, $y1 - $y0)} }
proc nearest {x y points} {
  set best inf
  foreach point $points {
    set d [distance $x $y [lindex $point 2] [lindex $point 3]]
    if {$d < $best} { set best $d }
  }
  return $best
}

set reach [dbu $reach_um]
set far {}
foreach register $registers {
  lassign $register name x y
  if {[nearest $x $y $points] > $reach} { lappend far $register }
}
while {[llength $far] && [llength $candidates]} {
  set best ""
  set best_count 0
  foreach candidate $candidates {
    lassign [lattice_point {*}$candidate] x y
    set count 0
    foreach register $far {
      if {[distance $x $y [lindex $register 1] [lindex $register 2]] <= $reach} { incr count }
    }
    if {$count > $best_count} {
      set best $candidate
      set best_count $count
    }
  }
  if {$best eq ""} break
  lassign [lattice_point {*}$best] x y
  lappend points [list {*}$best $x $y edge]
  set candidates [lsearch -all -inline -not -exact $candidates $best]
  set far [lmap register $far {
    expr {[distance $x $y [lindex $register 1] [lindex $register 2]] <= $reach ? [continue] : $register}
  }]
}
puts [format "grid: %d x %d cells of %.2f x %.2f um, %d points on the grid, %d dropped, %d along the zones" \
          $columns $lines [um [expr {2 * $step_x}]] [um [expr {2 * $step_y}]] $grid_points [llength $dropped] \
          [expr {[llength $points] - $grid_points}]]
puts "grid: [llength $far] registers beyond the reach of $reach_um um from every point"
step_done grid

# ------------------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------------------

# Each row lists its occupied spans: every cell but fill and decap, taller
# cells in every row they cross. Fill and decap may give way to a spare.
array unset occupied
array unset spacers
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set entry [list [$box xMin] [$box xMax] $inst]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend spacers([$box yMin]) $entry
    continue
  }
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
  for {set y [expr {[$box yMin] - ([$box yMin] - $core_y0) % $row_height}]} {$y < [$box yMax]} \
      {incr y $row_height} {
    lappend occupied($y) $entry
  }
}
foreach y [array names occupied] {
  set occupied($y) [lsort -integer -index 0 $occupied($y)]
}

# Nearest free span of a row to a point, as {cost x0}, or {} if none
proc row_site {y width x} {
  if {![info exists ::rows($y)]} { return {} }
  set spans [expr {[info exists ::occupied($y)] ? $::occupied($y) : {}}]
  set best {}
  foreach piece $::rows($y) {
    lassign $piece a0 a1 orient site
    set gap_start $a0
    foreach span [concat $spans [list [list $a1 $a1 {}]]] {
      lassign $span s0 s1
      if {$s1 <= $gap_start} continue
      set gap_end [expr {min($s0, $a1)}]
      if {$gap_end - $gap_start >= $width} {
        set ideal [expr {$x - $width / 2.0}]
        set x0 [expr {$a0 + round(($ideal - $a0) / double($site)) * $site}]
        set x0 [expr {max($x0, $a0 + (($gap_start - $a0 + $site - 1) / $site) * $site)}]
        set x0 [expr {min($x0, $a0 + (($gap_end - $width - $a0) / $site) * $site)}]
        if {$x0 >= $gap_start && $x0 + $width <= $gap_end &&
            ![in_zone $x0 $y [expr {$x0 + $width}] [expr {$y + $::row_height}]]} {
          set cost [expr {abs($x0 + $width / 2.0 - $x)}]
          if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $x0 $orient] }
        }
      }
      if {$s0 >= $a1} break
      set gap_start [expr {max($gap_start, $s1)}]
    }
  }
  return $best
}

proc free_site {master x y} {
  set width [$master getWidth]
  set best {}
  set best_cost inf
  set centre_row [expr {$y - $::row_height / 2.0}]
  set nearest_row [expr {round(($centre_row - $::core_y0) / double($::row_height))}]
  for {set k 0} {$k < 2 * [llength $::row_ys]} {incr k} {
    set offset [expr {($k + 1) / 2 * ($k % 2 ? 1 : -1)}]
    set row_y [expr {$::core_y0 + ($nearest_row + $offset) * $::row_height}]
    set dy [expr {abs($row_y + $::row_height / 2.0 - $y)}]
    if {$dy >= $best_cost && $k % 2 == 0} break
    if {$dy >= $best_cost} continue
    set site [row_site $row_y $width $x]
    if {$site eq ""} continue
    set cost [expr {$dy + [lindex $site 0]}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list [lindex $site 1] $row_y [lindex $site 2]]
    }
  }
  if {$best eq ""} { fail "no free site for [$master getName] near [um $x] [um $y]" }
  return $best
}

# Places a new cell: the fill under it is removed and listed.
set removed_spacers {}
proc place_cell {inst x y} {
  set master [$inst getMaster]
  lassign [free_site $master $x $y] x0 y0 orient
  set x1 [expr {$x0 + [$master getWidth]}]
  if {[info exists ::spacers($y0)]} {
    set kept {}
    foreach entry $::spacers($y0) {
      lassign $entry a0 a1 spacer
      if {$a0 < $x1 && $x0 < $a1} {
        lappend ::removed_spacers [list [$spacer getName] [[$spacer getMaster] getName] [um $a0] [um $y0]]
        odb::dbInst_destroy $spacer
      } else {
        lappend kept $entry
      }
    }
    set ::spacers($y0) $kept
  }
  $inst setOrient $orient
  $inst setLocation $x0 $y0
  $inst setPlacementStatus PLACED
  set ::occupied($y0) [lsort -integer -index 0 [concat [expr {[info exists ::occupied($y0)] ? $::occupied($y0) : {}}] \
                                                      [list [list $x0 $x1 $inst]]]]
}
step_done free_sites

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------

# Every start cell's place, to show that none moves, and every net's wires,
# to find those that the router changes
set start_places {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
proc wire_signatures {} {
  set signatures {}
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { dict set signatures [$net getName] [$wire getLength],[$wire length] }
  }
  return $signatures
}
set wires_before [wire_signatures]

proc drc_count {report} {
  drt::check_drc -output_file $report
  set count 0
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" $line]} { incr count }
  }
  close $file
  return $count
}
if {$routed} {
  set drc_before [drc_count $spare_dir/start_drc.rpt]
  global_route -start_incremental
}
step_done start_state

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------

# Every start cell is locked while the clusters go in.
set locked 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}

set new_cells {}
set new_nets {}
set cluster_names {}
foreach point [lsort -integer -index 1 [lsort -integer -index 0 $points]] {
  lassign $point i j x y origin
  set cluster [format "spare_c%02d_r%02d" $i $j]
  lappend cluster_names $cluster
  set tie_nets {}
  foreach {kind master pin value} $tie_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${cluster}_$kind]
    place_cell $inst $x $y
    set net [odb::dbNet_create $block ${cluster}_tie_$value]
    $net setSigType SIGNAL
    [$inst findITerm $pin] connect $net
    dict set tie_nets $value $net
    lappend new_cells $inst
    lappend new_nets [$net getName]
  }
  foreach {kind master count ties} $cluster_cells {
    for {set n 1} {$n <= $count} {incr n} {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${cluster}_${kind}_$n]
      place_cell $inst $x $y
      foreach {pin value} $ties {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { fail "$master has no pin $pin" }
        $iterm connect [dict get $tie_nets $value]
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT" && [$iterm getNet] eq "NULL"} {
          fail "input [$mterm getName] of $master has no tie"
        }
      }
      # A combinational spare is kept from later repair; a flip-flop is
      # not, since a kept flip-flop stops the tree builder.
      if {$kind ne "sdfh"} { $inst setDoNotTouch 1 }
      lappend new_cells $inst
    }
  }
}
puts "added [llength $new_cells] cells and [llength $new_nets] nets in [llength $cluster_names] clusters, removed [llength $removed_spacers] spacers"
step_done place_connect

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set moved_wires {}
set rerouted {}
set extra_nets {}
if {$routed} {
  global_route -end_incremental
  step_done global_route

  # A routed block can stop detailed routing on a pin without access
  # (DRT-1231) on a net that was not touched. That net loses its wires too,
  # and the route is run again.
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $spare_dir/route_drc.rpt -verbose 1} message]} break
    if {$attempt > 3 || ![regexp {DRT-1231} $message]} { fail "detailed route: $message" }
    puts "detailed route stopped: $message"
    foreach {- inst_name pin_name} [regexp -all -inline {(\S+)/(\S+) } $message] {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} continue
      set net [[$inst findITerm $pin_name] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend extra_nets [$net getName]
      }
    }
  }
  step_done detailed_route

  set wires_after [wire_signatures]
  dict for {name signature} $wires_after {
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $signature} {
      lappend rerouted $name
    }
  }
  set moved_wires [lmap name $rerouted { expr {$name in $new_nets ? [continue] : $name} }]
  puts "rerouted [llength $rerouted] nets, [llength $moved_wires] of them untouched"
  step_done route_compare
}

# ------------------------------------------------------------------------------
# Fill and power
# ------------------------------------------------------------------------------

# The gaps beside the new cells take the fill and decap cells that the
# layout already uses.
set added_spacers {}
if {$routed} {
  set spacer_masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} { dict set spacer_masters [$master getName] 1 }
  }
  set instances_before_fill [llength [$block getInsts]]
  filler_placement -prefix ECO_SPARE_FILLER_ [dict keys $spacer_masters]
  foreach inst [$block getInsts] {
    if {[string match ECO_SPARE_FILLER_* [$inst getName]]} {
      lappend added_spacers [list [$inst getName] [[$inst getMaster] getName] {*}[lmap value [$inst getLocation] { um $value }]]
    }
  }
  if {[llength $added_spacers] != [llength [$block getInsts]] - $instances_before_fill} {
    fail "fill added cells under other names"
  }
}
global_connect
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
step_done fill_power

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} continue
  if {[dict get $start_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
set removed 0
dict for {name place} $start_places {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
puts "cells moved = [llength $moved], start cells removed = $removed"

set placement_faults [catch {check_placement -verbose} placement_message]
if {$placement_faults} { puts "check_placement: $placement_message" }

set unpowered {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unpowered [$inst getName]
    }
  }
}
set unpowered [lsort -unique $unpowered]

set wiring_faults 0
set drc_after 0
if {$routed} {
  set wiring_faults [check_wiring]
  set drc_after [drc_count $spare_dir/drc.rpt]
  puts "route DRC: $drc_before violations before, $drc_after after; wiring faults: $wiring_faults"
}

# Distance from every register to the centre of its nearest complete
# cluster, each cluster's centre being the mean of its cells' centres
set cluster_centres {}
set cells_by_type {}
foreach cluster $cluster_names {
  set xs 0.0
  set ys 0.0
  set members 0
  foreach inst $new_cells {
    if {![string match ${cluster}_* [$inst getName]]} continue
    lassign [centre $inst] cx cy
    set xs [expr {$xs + $cx}]
    set ys [expr {$ys + $cy}]
    incr members
    dict incr cells_by_type [[$inst getMaster] getName]
  }
  if {$members != 21} { fail "cluster $cluster has $members cells, expected 21" }
  lappend cluster_centres [list $cluster - [expr {$xs / $members}] [expr {$ys / $members}]]
}
set worst 0.0
set worst_register ""
foreach register $registers {
  lassign $register name x y
  set d [nearest $x $y $cluster_centres]
  if {$d > $worst} {
    set worst $d
    set worst_register $name
  }
}
puts [format "worst distance from a register to a complete cluster: %.2f um (%s)" [um $worst] $worst_register]
step_done checks

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db $spare_dir/6_final.odb

set physical_masters {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} { lappend physical_masters [$master getName] }
  }
}
write_verilog $spare_dir/6_final_physical.v
write_verilog -remove_cells $physical_masters $spare_dir/6_final.v

# The final DEF leaves out the routing obstructions of the keep-out, as the
# flow's final step does.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $spare_dir/6_final.def
step_done write

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set rule [string repeat - 78]
set report [open $spare_dir/spare_report.txt w]
puts $report "Spare cell ECO of $start_db"
puts $report ""
puts $report [format "Grid: pitch %.1f um asked, %d x %d cells of %.2f x %.2f um" $pitch_um $columns $lines \
                  [um [expr {2 * $step_x}]] [um [expr {2 * $step_y}]]]
puts $report "Clusters placed: [llength $cluster_names] ($grid_points on the grid, [expr {[llength $cluster_names] - $grid_points}] along the skipped zones)"
puts $report [format "Worst distance from a register to a complete cluster: %.2f um (%s)" [um $worst] $worst_register]
puts $report ""
puts $report "Cells by type"
puts $report $rule
dict for {master count} $cells_by_type {
  puts $report [format "%-24s %5d" $master $count]
}
puts $report [format "%-24s %5d" total [llength $new_cells]]
puts $report ""
puts $report "Clusters: name, origin, grid point and centre in um"
puts $report $rule
foreach point [lsort -integer -index 1 [lsort -integer -index 0 $points]] centre $cluster_centres {
  lassign $point i j x y origin
  puts $report [format "%-16s %-5s %9.3f %9.3f  %9.3f %9.3f" [lindex $centre 0] $origin [um $x] [um $y] \
                    [um [lindex $centre 2]] [um [lindex $centre 3]]]
}
puts $report ""
puts $report "Cells added: [llength $new_cells]"
puts $report "Cells moved: [llength $moved] [join $moved]"
puts $report "Start cells removed: $removed"
puts $report "Placement check: [expr {$placement_faults ? "failed: $placement_message" : "legal"}]"
puts $report "New cells without supply: [llength $unpowered] [join $unpowered]"
puts $report "Fill and decap cells removed under the new cells: [llength $removed_spacers]"
puts $report "Fill and decap cells added in the gaps left: [llength $added_spacers]"
if {$routed} {
  puts $report "Nets routed anew (the tie nets): [llength $new_nets]"
  puts $report "Nets rerouted: [llength $rerouted], of them untouched nets whose wires the router moved: [llength $moved_wires]"
  puts $report [join $moved_wires \n]
  if {[llength $extra_nets]} {
    puts $report "Nets unrouted after DRT-1231: [join $extra_nets]"
  }
  puts $report "Route DRC (router's own check): $drc_before before, $drc_after after"
  puts $report "Wiring faults: $wiring_faults"
} else {
  puts $report "Routing: not run (placed layout)"
}
puts $report ""
step_done report
puts $report "Step times"
puts $report $rule
set total 0.0
foreach {name seconds} $step_times {
  puts $report [format "%-24s %8.1f s" $name $seconds]
  set total [expr {$total + $seconds}]
}
puts $report [format "%-24s %8.1f s" total $total]
close $report
puts "wrote $spare_dir/spare_report.txt"

if {[llength $moved] || $removed || $placement_faults || [llength $unpowered] || $wiring_faults ||
    ($routed && $drc_after > $drc_before)} {
  fail "the spare layout fails its checks, see $spare_dir/spare_report.txt"
}
