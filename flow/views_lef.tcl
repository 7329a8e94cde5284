# ==============================================================================
# views_lef.tcl    Abstract of the final layout for the top
# ==============================================================================

read_db $::env(LAYOUT_FILE)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set lef   $::env(LEF_FILE)

# Pins, the supplies among them, come from the writer. Its obstructions
# cover every layer over the whole outline and are replaced below.
write_abstract_lef -bloat_occupied_layers $lef

# ------------------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------------------

# The supply pins lie on the top layer of the grid. Every routing layer below
# it is blocked over the outline, less the block's own obstructions there:
# the keep-out on M1 to M5 is left to the chip's process monitor.
set supply_level 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set supply_level [expr {max($supply_level, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
if {!$supply_level} {
  error "the layout has no supply pins"
}

# Rectangles of a box less a list of holes
proc subtract {boxes hole} {
  lassign $hole hx0 hy0 hx1 hy1
  set pieces {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$hx1 <= $x0 || $hx0 >= $x1 || $hy1 <= $y0 || $hy0 >= $y1} {
      lappend pieces $box
      continue
    }
    if {$hy0 > $y0} { lappend pieces [list $x0 $y0 $x1 $hy0] }
    if {$hy1 < $y1} { lappend pieces [list $x0 $hy1 $x1 $y1] }
    set low  [expr {max($y0, $hy0)}]
    set high [expr {min($y1, $hy1)}]
    if {$hx0 > $x0} { lappend pieces [list $x0 $low $hx0 $high] }
    if {$hx1 < $x1} { lappend pieces [list $hx1 $low $x1 $high] }
  }
  return $pieces
}

set die [$block getDieArea]
set obstructions {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $supply_level} continue
  set boxes [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} continue
    set boxes [subtract $boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
  lappend obstructions "    LAYER [$layer getName] ;"
  foreach box $boxes {
    lappend obstructions "      RECT [join [lmap value $box { format %.3f [expr {$value / $dbu}] }]] ;"
  }
  puts [format "Obstruction on %-3s %d rectangles" [$layer getName] [llength $boxes]]
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

set file [open $lef]
set lines [split [read -nonewline $file] \n]
close $file

set start [lsearch -exact $lines "  OBS"]
set end   [lsearch -exact $lines "END [$block getName]"]
if {$start < 0 || $end < $start} {
  error "the abstract of [$block getName] has no obstructions to replace"
}
set lines [concat [lrange $lines 0 $start] $obstructions [list "  END"] [lrange $lines $end end]]

set file [open $lef w]
puts $file [join $lines \n]
close $file

set views_generator flow/views_lef.tcl
source [file join [file dirname [info script]] views_header.tcl]
rewrite_header $lef "#" "" "Abstract of the routed block"
puts "wrote $lef"
