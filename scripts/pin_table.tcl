# ==============================================================================
# pin_table.tcl    Signal pins of a DEF by edge and layer
# ==============================================================================

# Usage: tclsh scripts/pin_table.tcl FINAL.def

if {[llength $argv] != 1} {
  puts stderr "usage: tclsh pin_table.tcl FILE.def"
  exit 2
}
set def_file [lindex $argv 0]
if {![file readable $def_file]} {
  puts stderr "FAIL  cannot read $def_file"
  exit 1
}

proc fail {message} {
  puts stderr "FAIL  $message"
  exit 1
}

# ------------------------------------------------------------------------------
# Units, die and pins
# ------------------------------------------------------------------------------

# Every pin is kept as name, direction, layer and centre. Supply pins are left
# out, because they are the M9 straps of the whole outline.
set units ""
set die   ""
set pins  {}
set entries {}
set shapes  [dict create]
set in_pins 0
set pin_count ""

set file [open $def_file]
while {[gets $file line] >= 0} {
  if {!$in_pins} {
    if {[regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> units]} continue
    if {[regexp {^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
      set die [list $x0 $y0 $x1 $y1]
      continue
    }
    if {[regexp {^\s*PINS (\d+) ;} $line -> pin_count]} {
      set in_pins 1
    }
    continue
  }

  if {[regexp {^\s*END PINS} $line]} break

  if {[regexp {^\s*- (\S+) \+ NET \S+(.*)$} $line -> name rest]} {
    set special [string match {*SPECIAL*} $rest]
    set direction [expr {[regexp {DIRECTION (\w+)} $rest -> value] ? [string tolower $value] : ""}]
    set layer ""
    set count_only [expr {$special || [regexp {USE (POWER|GROUND)} $rest]}]
    lappend entries [list $name $direction $count_only]
    continue
  }
  if {[regexp {^\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> value sx0 sy0 sx1 sy1] \
          && $layer eq ""} {
    set layer $value
    set shape [list [expr {$sx1 - $sx0}] [expr {$sy1 - $sy0}]]
    continue
  }
  if {[regexp {^\s*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> status x y]} {
    lassign [lindex $entries end] name direction count_only
    if {!$count_only} {
      if {$layer eq ""} { fail "pin $name has no layer" }
      lappend pins [list $name $direction $layer $x $y]
      dict incr shapes "$layer [join $shape x]"
    }
    set layer ""
  }
}
close $file

if {$units eq ""}       { fail "$def_file has no UNITS line" }
if {$die eq ""}         { fail "$def_file has no DIEAREA line" }
if {!$in_pins}          { fail "$def_file has no PINS section" }
if {[llength $entries] != $pin_count} {
  fail "PINS declares $pin_count pins, [llength $entries] were read"
}
if {![llength $pins]}   { fail "$def_file has no placed signal pins" }

# ------------------------------------------------------------------------------
# Edges
# ------------------------------------------------------------------------------

# A pin belongs to the die edge nearest its centre, and its place along that
# edge is measured from the west or south corner.
lassign $die die_x0 die_y0 die_x1 die_y1

proc edge_of {x y} {
  global die_x0 die_y0 die_x1 die_y1
  set distances [list north [expr {$die_y1 - $y}] south [expr {$y - $die_y0}] \
                      west [expr {$x - $die_x0}] east [expr {$die_x1 - $x}]]
  set best ""
  foreach {edge distance} $distances {
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $edge $distance] }
  }
  return [lindex $best 0]
}

# ------------------------------------------------------------------------------
# Buses
# ------------------------------------------------------------------------------

# Bits of one bus on one edge and layer form a row. The row gives the bit
# range when the bits are contiguous, and a count otherwise.
set rows [dict create]
foreach pin $pins {
  lassign $pin name direction layer x y
  set edge [edge_of $x $y]
  set along [expr {$edge in {north south} ? $x - $die_x0 : $y - $die_y0}]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
    set key [list $edge $layer $base]
  } else {
    set base $name
    set bit ""
    set key [list $edge $layer $name]
  }
  dict lappend rows $key [list $bit $direction $along]
}

proc bit_label {base bits} {
  if {[lsearch -exact $bits ""] >= 0} { return $base }
  set bits [lsort -integer $bits]
  set low  [lindex $bits 0]
  set high [lindex $bits end]
  if {$high - $low + 1 == [llength $bits]} {
    return [format {%s[%d:%d]} $base $high $low]
  }
  return [format {%s, %d bits of [%d:%d]} $base [llength $bits] $high $low]
}

# Bits are expected in order along the edge, bit 0 at the west or south end.
# A bus the other way round says so in its row.
proc bit_order {members} {
  set places [lmap member [lsort -integer -index 0 $members] { lindex $member 2 }]
  set rising 1
  set falling 1
  foreach this [lrange $places 0 end-1] next [lrange $places 1 end] {
    if {$next <= $this} { set rising 0 }
    if {$next >= $this} { set falling 0 }
  }
  expr {$rising ? "" : ($falling ? ", bit 0 at the north or east end" : ", bits out of order")}
}

set edge_order {north east south west}
set table {}
set buses 0
set ordered 0
dict for {key members} $rows {
  lassign $key edge layer base
  set bits       [lmap member $members { lindex $member 0 }]
  set order      ""
  if {[lindex $bits 0] ne ""} {
    set order [bit_order $members]
    incr buses
    if {$order eq ""} { incr ordered }
  }
  set directions [lsort -unique [lmap member $members { lindex $member 1 }]]
  set places     [lmap member $members { lindex $member 2 }]
  set from [expr {[tcl::mathfunc::min {*}$places] / double($units)}]
  set to   [expr {[tcl::mathfunc::max {*}$places] / double($units)}]
  lappend table [list [lsearch -exact $edge_order $edge] $from $edge $layer \
                     [bit_label $base $bits] $order [join $directions ", "] [llength $members] $to]
}
set table [lsort -real -index 1 $table]
set table [lsort -integer -index 0 $table]

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

puts ".. list-table::"
puts "   :header-rows: 1"
puts "   :widths: 10 8 40 10 8 12 12"
puts ""
puts "   * - Edge"
foreach heading {Layer Pins Direction Count "From (um)" "To (um)"} {
  puts "     - $heading"
}
foreach row $table {
  lassign $row rank from edge layer label order direction count to
  puts "   * - $edge"
  puts "     - $layer"
  puts "     - ``$label``$order"
  puts "     - $direction"
  puts "     - $count"
  puts [format "     - %.3f" $from]
  puts [format "     - %.3f" $to]
}
puts stderr "$ordered of $buses buses in bit order, bit 0 at the west or south end"
dict for {shape count} $shapes {
  lassign $shape layer size
  lassign [split $size x] width height
  puts stderr [format "%d pins on %s, %.3f x %.3f um" $count $layer \
                   [expr {$width / double($units)}] [expr {$height / double($units)}]]
}
puts stderr [format "%d signal pins in %d rows, die %.3f x %.3f um" [llength $pins] [llength $table] \
          [expr {($die_x1 - $die_x0) / double($units)}] [expr {($die_y1 - $die_y0) / double($units)}]]
