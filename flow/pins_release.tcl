# ==============================================================================
# pins_release.tcl    Pins of the released abstract
# ==============================================================================

# Both grades take the pins of release 1.4's abstract, so that the top
# places either grade from one abstract. Every signal pin is fixed where
# the committed abstract has it, on its layer and with its size; the pin
# placer then leaves them.
set abstract views/pontoon_cie.lef
set stream   [open $abstract]
set text     [read $stream]
close $stream

set block [ord::get_db_block]
set pins  [dict create]
set name  ""
foreach line [split $text \n] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN   { set name [lindex $words 1]; set layer ""; set use SIGNAL }
    USE   { set use [lindex $words 1] }
    LAYER { set layer [lindex $words 1] }
    RECT {
      if {$name ne "" && $use eq "SIGNAL"} {
        if {[dict exists $pins $name]} {
          error "pin $name has more than one shape in $abstract"
        }
        dict set pins $name [list $layer {*}[lrange $words 1 4]]
      }
    }
    END { if {[lindex $words 1] eq $name} { set name "" } }
  }
}

# Every signal port and no other is placed
set ports [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  $bterm getName
}]
set missing [lmap port $ports { if {[dict exists $pins $port]} continue; set port }]
set extra   [lmap pin [dict keys $pins] { if {$pin in $ports} continue; set pin }]
if {[llength $missing] || [llength $extra]} {
  error "the abstract $abstract and the design differ: ports without a pin {$missing}, pins without a port {$extra}"
}

dict for {pin shape} $pins {
  lassign $shape layer x0 y0 x1 y1
  place_pin -pin_name $pin -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
      -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}
puts "Pins of the released abstract: [dict size $pins] placed from $abstract"
