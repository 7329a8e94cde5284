# ==============================================================================
# metal_windows.tcl    Die windows that hold a wire of the fix's nets
# ==============================================================================

read_db $::env(LAYOUT_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The die cut into columns and rows of at most 10 um, as sign-off's DRC cuts it
set die [$block getDieArea]
set width_um  [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set height_um [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
set columns [expr {int(ceil($width_um / 10.0))}]
set rows    [expr {int(ceil($height_um / 10.0))}]
set window_x [expr {($width_um / $columns) * $dbu}]
set window_y [expr {($height_um / $rows) * $dbu}]

# The changed nets, as the fix's report lists them
set nets {}
set file [open $::env(REPORT_FILE)]
set listing 0
foreach line [split [read $file] \n] {
  if {[regexp {^Changed nets: ([0-9]+)} $line - count]} { set listing 1; continue }
  if {$listing && [regexp {^(\S+) +pins} $line - name]} { lappend nets $name }
  if {$listing && $line eq ""} { set listing 0 }
}
close $file
if {![info exists count] || [llength $nets] != $count} {
  puts "FAIL  read [llength $nets] changed nets from $::env(REPORT_FILE)"
  exit 1
}

set windows {}
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    puts "FAIL  changed net $name has no wire"
    exit 1
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    set c0 [expr {int(floor(([$shape xMin] - [$die xMin]) / $window_x))}]
    set c1 [expr {int(floor(([$shape xMax] - [$die xMin]) / $window_x))}]
    set r0 [expr {int(floor(([$shape yMin] - [$die yMin]) / $window_y))}]
    set r1 [expr {int(floor(([$shape yMax] - [$die yMin]) / $window_y))}]
    for {set c $c0} {$c <= $c1} {incr c} {
      for {set r $r0} {$r <= $r1} {incr r} { dict set windows "$c $r" 1 }
    }
  }
}
set out [open $::env(WINDOWS_FILE) w]
puts $out "# Windows (column row) of $columns x $rows that hold a wire of the [llength $nets] changed nets"
foreach window [lsort -dictionary [dict keys $windows]] { puts $out $window }
close $out
puts "[dict size $windows] windows hold a wire of the [llength $nets] changed nets"
