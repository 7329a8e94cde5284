# ==============================================================================
# macros.tcl    Row buffer banks and record queue macros
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die_x1  [expr {[[$block getDieArea] xMax] / double($dbu)}]

# Pin channel between two macros whose pin edges face each other
set channel 10.8

# ------------------------------------------------------------------------------
# Row buffer banks
# ------------------------------------------------------------------------------

# The four banks of one column parity share an x range, and the parity's
# steering sits between its north and south pairs. Within a pair the slot-0
# or slot-2 bank is mirrored to turn its pin edge to the channel. In both rows
# the read pins face the middle band.
set bank_width  16.72
set bank_height 42.0
set pair_width  [expr {2 * $bank_width + $channel}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  if {![regexp {u_bank_s(\d)_p(\d)\.} [$inst getName] -> slot parity]} {
    utl::error FLW 101 "Bank [$inst getName] has no slot and parity in its name."
  }
  set pair_x [expr {$core_x0 + $parity * $pair_width}]
  set second [expr {$slot % 2}]
  set x [expr {$pair_x + $second * ($bank_width + $channel)}]
  if {$slot < 2} {
    set y [expr {$core_y1 - $bank_height}]
    set orientation [lindex {MY R0} $second]
  } else {
    set y $core_y0
    set orientation [lindex {R180 MX} $second]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}
set bank_east [expr {$core_x0 + 2 * $pair_width}]

# ------------------------------------------------------------------------------
# Record queue
# ------------------------------------------------------------------------------

# Three slices flush with the south edge near the middle, east of the south
# banks. Slices 0 and 1 face a shared channel, and slice 2 faces the back of
# slice 1 across a second one. All read pins face north.
set slice_width 8.36
set queue_width [expr {3 * $slice_width + 2 * $channel}]
set queue_x     [expr {max(0.5 * $die_x1 - 0.5 * $queue_width, $bank_east)}]
set slice_x     [list $queue_x \
                      [expr {$queue_x + $slice_width + $channel}] \
                      [expr {$queue_x + 2 * ($slice_width + $channel)}]]
set slice_orientation {R180 MX MX}

# A pin column that lies on an M5 track gets vias straight onto its pins,
# whose M4 ends come too close to the macro's own supply bars, and detailed
# routing leaves hundreds of spacing faults there. Each slice moves by less
# than half a track so that its pins lie midway between two M5 tracks. The
# pins sit 12 nm inside the pin edge, which is the west edge in R0 and MX.
set m5_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] track_origin track_count track_pitch
set pin_inset 12

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  if {![regexp {u_slice(\d)\.} [$inst getName] -> slice]} {
    utl::error FLW 102 "Queue macro [$inst getName] has no slice number in its name."
  }
  set orientation [lindex $slice_orientation $slice]
  set x [expr {round([lindex $slice_x $slice] * $dbu)}]
  if {$orientation in {R0 MX}} {
    set pin_x [expr {$x + $pin_inset}]
  } else {
    set pin_x [expr {$x + [[$inst getMaster] getWidth] - $pin_inset}]
  }
  set x [expr {$x + $track_pitch / 2 - ($pin_x - $track_origin) % $track_pitch}]
  place_macro -macro_name [$inst getName] -location [list [expr {$x / double($dbu)}] $core_y0] \
      -orientation $orientation
  $inst setPlacementStatus FIRM
}
