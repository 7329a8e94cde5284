# ==============================================================================
# check_views_lef.tcl    Abstract against the final DEF
# ==============================================================================

set failures 0
set report [open $::env(REPORT_FILE) w]

proc result {rule ok detail} {
  if {!$ok} { incr ::failures }
  set line [format "%-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $rule $detail]
  puts $line
  puts $::report $line
}

proc read_text {name} {
  set file [open $name]
  set text [read $file]
  close $file
  return $text
}

# Rectangles are kept in database units of 1 nm, so that both files compare
# exactly.
proc nm {microns} { expr {round($microns * 1000.0)} }

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

set lef [read_text $::env(LEF_FILE)]
if {![regexp {\n\s*MACRO (\S+)} $lef -> macro] ||
    ![regexp {\n\s*SIZE ([0-9.]+) BY ([0-9.]+) ;} $lef -> lef_width lef_height]} {
  error "$::env(LEF_FILE) has no macro with a size"
}

# {name {direction use shapes}}, a shape being {layer x0 y0 x1 y1}
set lef_pins {}
set obstructions {}
set section ""
foreach line [split $lef \n] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN       { set section pin; set pin [lindex $words 1]; dict set lef_pins $pin {"" "" {}} }
    OBS       { set section obs }
    DIRECTION { if {$section eq "pin"} { dict set lef_pins $pin [lreplace [dict get $lef_pins $pin] 0 0 [lindex $words 1]] } }
    USE       { if {$section eq "pin"} { dict set lef_pins $pin [lreplace [dict get $lef_pins $pin] 1 1 [lindex $words 1]] } }
    LAYER     { set layer [lindex $words 1] }
    RECT {
      set box [concat $layer [lmap value [lrange $words 1 4] { nm $value }]]
      if {$section eq "pin"} {
        set entry [dict get $lef_pins $pin]
        dict set lef_pins $pin [lreplace $entry 2 2 [concat [lindex $entry 2] [list $box]]]
      } elseif {$section eq "obs"} {
        lappend obstructions $box
      }
    }
    END { if {$section eq "pin" && [lindex $words 1] eq $pin} { set section "" } }
  }
}

# ------------------------------------------------------------------------------
# Final DEF
# ------------------------------------------------------------------------------

# Only the header and the pins are read, which stand ahead of the cells.
set def_pins {}
set file [open $::env(DEF_FILE)]
set in_pins 0
set statement ""
while {[gets $file line] >= 0} {
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> dx0 dy0 dx1 dy1]} continue
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} continue
  if {[regexp {^PINS } $line]} { set in_pins 1; continue }
  if {[regexp {^END PINS} $line]} break
  if {!$in_pins} continue
  append statement " $line"
  if {![string match "*;" [string trimright $line]]} continue

  set words [regexp -all -inline {\S+} $statement]
  set statement ""
  set name [lindex $words 1]
  set direction [lindex $words [expr {[lsearch -exact $words DIRECTION] + 1}]]
  set use [lindex $words [expr {[lsearch -exact $words USE] + 1}]]
  set at [lsearch -regexp $words {^(PLACED|FIXED|COVER)$}]
  lassign [lrange $words $at+2 $at+3] x y
  set orientation [lindex $words $at+5]
  if {$orientation ne "N"} { error "pin $name is placed with orientation $orientation" }
  set shapes {}
  foreach layer_at [lsearch -all -exact $words LAYER] {
    lassign [lmap index {3 4 7 8} { lindex $words $layer_at+$index }] lx0 ly0 lx1 ly1
    set scale [expr {1000.0 / $def_units}]
    lappend shapes [list [lindex $words $layer_at+1] \
                        [expr {round(($x + $lx0) * $scale)}] [expr {round(($y + $ly0) * $scale)}] \
                        [expr {round(($x + $lx1) * $scale)}] [expr {round(($y + $ly1) * $scale)}]]
  }
  # A supply net may have several pins of one name.
  if {[dict exists $def_pins $name]} {
    set shapes [concat [lindex [dict get $def_pins $name] 2] $shapes]
  }
  dict set def_pins $name [list $direction $use $shapes]
}
close $file
if {![info exists dx1] || ![dict size $def_pins]} {
  error "$::env(DEF_FILE) has no die area or no pins"
}

# ------------------------------------------------------------------------------
# Size and pins
# ------------------------------------------------------------------------------

set scale [expr {1000.0 / $def_units}]
set die [lmap value [list $dx0 $dy0 $dx1 $dy1] { expr {round($value * $scale)} }]
set size_ok [expr {[nm $lef_width] == [lindex $die 2] - [lindex $die 0] &&
                   [nm $lef_height] == [lindex $die 3] - [lindex $die 1]}]
result size $size_ok [format "LEF %s x %s um, DEF die %.3f x %.3f um" $lef_width $lef_height \
    [expr {([lindex $die 2] - [lindex $die 0]) / 1000.0}] [expr {([lindex $die 3] - [lindex $die 1]) / 1000.0}]]

# The edge that a shape touches, or "inside"
proc edge {shape} {
  lassign $shape layer x0 y0 x1 y1
  lassign $::die dx0 dy0 dx1 dy1
  if {$x0 == $dx0} { return west }
  if {$x1 == $dx1} { return east }
  if {$y0 == $dy0} { return south }
  if {$y1 == $dy1} { return north }
  return inside
}

set missing {}
foreach name [dict keys $def_pins] {
  if {![dict exists $lef_pins $name]} { lappend missing $name }
}
set extra {}
foreach name [dict keys $lef_pins] {
  if {![dict exists $def_pins $name]} { lappend extra $name }
}
result pin_names [expr {![llength $missing] && ![llength $extra]}] \
    "[dict size $lef_pins] in the LEF, [dict size $def_pins] in the DEF, missing [lrange $missing 0 3], extra [lrange $extra 0 3]"

puts $report "\nPins (layer, edge and rectangle in um, as the LEF gives them)"
set differing 0
set counts {}
dict for {name entry} $def_pins {
  if {![dict exists $lef_pins $name]} continue
  lassign $entry direction use shapes
  lassign [dict get $lef_pins $name] lef_direction lef_use lef_shapes
  set same [expr {$direction eq $lef_direction && $use eq $lef_use &&
                  [lsort $shapes] eq [lsort $lef_shapes]}]
  set edges [lsort -unique [lmap shape $lef_shapes { edge $shape }]]
  set layers [lsort -unique [lmap shape $lef_shapes { lindex $shape 0 }]]
  if {$use eq "SIGNAL"} {
    dict incr counts "[join $layers /] [join $edges /]"
    if {"inside" in $edges} { set same 0 }
  }
  if {!$same} {
    incr differing
    puts "FAIL  pin $name: LEF $lef_direction $lef_use $lef_shapes, DEF $direction $use $shapes"
  }
  set first [lindex $lef_shapes 0]
  puts $report [format "  %-4s %-26s %-6s %-6s %-6s %s%s" [expr {$same ? "" : "FAIL"}] $name \
                    [string tolower $lef_direction] [join $layers /] [join $edges /] \
                    [join [lmap value [lrange $first 1 4] { format %.3f [expr {$value / 1000.0}] }]] \
                    [expr {[llength $lef_shapes] > 1 ? " and [expr {[llength $lef_shapes] - 1}] more" : ""}]]
}
result pins [expr {!$differing}] \
    "$differing of [dict size $def_pins] differ in direction, use or shapes, or lie inside the outline"
dict for {kind count} $counts {
  puts [format "      %-18s %4d signal pins" $kind $count]
}

# ------------------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------------------

# Each signal layer must be blocked over the outline. The keep-out, a twelfth
# of the outline, is the only opening allowed for.
set die_area [expr {double([lindex $die 2] - [lindex $die 0]) * ([lindex $die 3] - [lindex $die 1])}]
foreach layer $::env(SIGNAL_LAYERS) {
  set area 0.0
  foreach box $obstructions {
    lassign $box name x0 y0 x1 y1
    if {$name eq $layer} { set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}] }
  }
  set share [expr {100.0 * $area / $die_area}]
  result obstruction_$layer [expr {$share >= $::env(OBSTRUCTION_PCT)}] \
      [format "%.1f%% of the outline (at least %s%%)" $share $::env(OBSTRUCTION_PCT)]
}

# ------------------------------------------------------------------------------
# Bumps on the supply pins
# ------------------------------------------------------------------------------

# Every feed point that sign-off takes for a bump must lie on a pin of its net.
set config [read_text $::env(CONFIG_FILE)]
foreach net {VDD VSS} {
  set start [string first "sources.$net" $config]
  if {$start < 0} {
    result bumps_$net 0 "no sources.$net in $::env(CONFIG_FILE)"
    continue
  }
  set points [string range $config $start [string first "\]\]" $config $start]]
  set count 0
  set off {}
  foreach {- layer x y} [regexp -all -inline {\["(\w+)",\s*([0-9.]+),\s*([0-9.]+)} $points] {
    incr count
    set found 0
    foreach shape [lindex [dict get $lef_pins $net] 2] {
      lassign $shape name x0 y0 x1 y1
      if {$name eq $layer && [nm $x] >= $x0 && [nm $x] <= $x1 && [nm $y] >= $y0 && [nm $y] <= $y1} {
        set found 1
      }
    }
    if {!$found} { lappend off "$layer ($x, $y)" }
  }
  result bumps_$net [expr {$count > 0 && ![llength $off]}] \
      "$count feed points, [llength $off] off the $net pins [lrange $off 0 1]"
}

puts "$failures rules failed"
puts $report "\n$failures rules failed"
close $report
exit [expr {$failures > 0}]
