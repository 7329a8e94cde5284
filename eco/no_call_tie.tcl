# ==============================================================================
# no_call_tie.tcl    No-call on tied channels, as an ECO
# ==============================================================================

set start_dir $::env(START_DIR)
set eco_dir   $::env(ECO_DIR)
file mkdir $eco_dir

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
  puts "ECO FAILED: $message"
  exit 1
}

# ------------------------------------------------------------------------------
# Libraries and start layout
# ------------------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $start_dir/6_final.odb
read_sdc $start_dir/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
step_done read

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

# Registers of the rank and threshold stages, by bit. The flat netlist keeps
# the RTL names, as u_call.rank_largest[3]$_DFF_P_ with escaped brackets.
proc find_registers {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp "^u_call\\.${pattern}(\\\[(\\d+)\\\])?\\\$_\\w+\$" $name -> - bit]} continue
    if {[[$inst getMaster] findMTerm CLK] eq "NULL"} continue
    dict set found [expr {$bit eq "" ? 0 : $bit}] $inst
  }
  return $found
}

set largest_registers [find_registers rank_largest]
set second_registers  [find_registers rank_second]
set no_call_registers [find_registers scaled_no_call]

foreach {name registers count} [list rank_largest $largest_registers 16 rank_second $second_registers 16 \
                                    scaled_no_call $no_call_registers 1] {
  set bits [lsort -integer [dict keys $registers]]
  set expected {}
  for {set bit 0} {$bit < $count} {incr bit} { lappend expected $bit }
  if {$bits ne $expected} {
    fail "u_call.$name has [dict size $registers] registers (bits $bits), expected $count"
  }
  puts [format "found %-16s %2d registers" u_call.$name [dict size $registers]]
}
set no_call_register [dict get $no_call_registers 0]

# Each register drives its state on one output pin, QN on every scan
# flip-flop of the kit.
proc register_output {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs $iterm }
  }
  if {[llength $outputs] != 1} {
    fail "[$inst getName] drives [llength $outputs] nets, expected one"
  }
  set pin [[lindex $outputs 0] getMTerm]
  switch -- [$pin getName] {
    Q       { set inverted 0 }
    QN      { set inverted 1 }
    default { fail "[$inst getName] drives its state on [$pin getName]" }
  }
  return [list [[lindex $outputs 0] getNet] $inverted]
}

step_done registers

# ------------------------------------------------------------------------------
# Cell functions
# ------------------------------------------------------------------------------

# Each combinational output becomes a Tcl procedure of its inputs, from the
# Liberty function. Register polarity is then read off the netlist by
# evaluating the logic that the registers feed and are fed by.
namespace eval cell {}

proc cell_function {master pin} {
  set proc_name ::cell::${master}__$pin
  if {[info procs $proc_name] ne ""} { return $proc_name }
  set lib_pin [lindex [get_lib_pins */$master/$pin] 0]
  if {$lib_pin eq ""} { fail "no Liberty pin $master/$pin" }
  set function [get_property $lib_pin function]
  if {$function eq ""} { fail "$master/$pin has no function" }
  set inputs {}
  set body ""
  foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()|&]} $function] {
    switch -- $token {
      * - & { append body " & " }
      + - | { append body " | " }
      ^       { append body " ^ " }
      !       { append body "!" }
      ( - )   { append body $token }
      0 - 1   { append body $token }
      default {
        if {$token ni $inputs} { lappend inputs $token }
        append body "\$$token"
      }
    }
  }
  proc $proc_name $inputs "expr {$body}"
  return $proc_name
}

# Sense of an output in one input: 1 positive, -1 negative, 0 both or none
proc pin_sense {master input output} {
  set key $master/$input/$output
  if {[info exists ::pin_senses($key)]} { return $::pin_senses($key) }
  set function [cell_function $master $output]
  set inputs [info args $function]
  set position [lsearch -exact $inputs $input]
  set rises 0
  set falls 0
  for {set code 0} {$code < (1 << [llength $inputs])} {incr code} {
    if {$code & (1 << $position)} continue
    set values {}
    for {set i 0} {$i < [llength $inputs]} {incr i} { lappend values [expr {($code >> $i) & 1}] }
    set low [$function {*}$values]
    set high [$function {*}[lreplace $values $position $position 1]]
    if {$high > $low} { incr rises }
    if {$high < $low} { incr falls }
  }
  set sense [expr {$rises && !$falls ? 1 : ($falls && !$rises ? -1 : 0)}]
  set ::pin_senses($key) $sense
  return $sense
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Combinational cone behind some nets, back to register outputs and ports:
# the gates in evaluation order and the leaf nets.
proc logic_cone {roots} {
  set gates {}
  set leaves {}
  set done {}
  set stack {}
  foreach net $roots { lappend stack [list $net 0] }
  while {[llength $stack]} {
    lassign [lindex $stack end] net expanded
    set stack [lrange $stack 0 end-1]
    set name [$net getName]
    if {[dict exists $done $name]} continue
    set driver [net_driver $net]
    if {$driver eq "" || [[[$driver getInst] getMaster] findMTerm CLK] ne "NULL"} {
      dict set done $name 1
      dict set leaves $name $net
      continue
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        if {[$iterm getNet] eq "NULL"} { fail "[$inst getName] has an open input" }
        lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    if {$expanded} {
      dict set done $name 1
      set master [[$inst getMaster] getName]
      set function [cell_function $master [[$driver getMTerm] getName]]
      set arguments {}
      foreach pin [info args $function] {
        if {![dict exists $inputs $pin]} { fail "[$inst getName] has no net on $pin" }
        lappend arguments [[dict get $inputs $pin] getName]
      }
      lappend gates [list $name $function $arguments $master [[$driver getMTerm] getName] [dict keys $inputs]]
      continue
    }
    lappend stack [list $net 1]
    foreach {pin input} $inputs {
      if {![dict exists $done [$input getName]]} { lappend stack [list $input 0] }
    }
  }
  return [list $gates $leaves]
}

# Values of a cone's nets from values of its leaves (an array name)
proc evaluate {gates values_name} {
  upvar $values_name values
  foreach gate $gates {
    lassign $gate name function arguments
    set inputs {}
    foreach argument $arguments { lappend inputs $values($argument) }
    set values($name) [$function {*}$inputs]
  }
}

# Sense of a root net in each leaf through the cone: 1, -1, or 0 where paths
# of both senses meet or a gate is neither
proc cone_senses {root gates} {
  set sense [dict create $root 1]
  foreach gate [lreverse $gates] {
    lassign $gate name function arguments master output pins
    if {![dict exists $sense $name]} continue
    foreach pin $pins argument $arguments {
      set along [expr {[dict get $sense $name] * [pin_sense $master $pin $output]}]
      if {[dict exists $sense $argument] && [dict get $sense $argument] != $along} { set along 0 }
      dict set sense $argument $along
    }
  }
  return $sense
}

step_done functions

# ------------------------------------------------------------------------------
# Polarity of rank_largest and scaled_no_call
# ------------------------------------------------------------------------------

# The register takes rank_largest[15] | (rank_largest == 0), and its cone
# must end on the 16 outputs of rank_largest alone. The sense of each leaf
# gives the polarity of that bit relative to the register. At the point that
# is rank_largest = 0 if the register holds its value, and all ones if it
# holds the complement, D is 1 in the first case and 0 in the second.
set largest_nets {}
dict for {bit inst} $largest_registers {
  lassign [register_output $inst] net inverted
  dict set largest_nets $bit [$net getName]
}

set no_call_d_net [[$no_call_register findITerm D] getNet]
lassign [logic_cone [list $no_call_d_net]] no_call_gates no_call_leaves
if {[lsort [dict keys $no_call_leaves]] ne [lsort [dict values $largest_nets]]} {
  fail "the D cone of scaled_no_call ends on [dict size $no_call_leaves] nets, not on rank_largest alone"
}

set senses [cone_senses [$no_call_d_net getName] $no_call_gates]
array unset values
dict for {bit net} $largest_nets {
  set sense [dict get $senses $net]
  if {$sense == 0} { fail "scaled_no_call is not unate in rank_largest\[$bit\]" }
  set relative($bit) [expr {($sense < 0) ^ ($bit < 15)}]
  set values($net) $relative($bit)
}
evaluate $no_call_gates values
set no_call_inverted [expr {!$values([$no_call_d_net getName])}]

# Complement of the state on each rank_largest output
dict for {bit net} $largest_nets {
  set largest_polarity($bit) [expr {$relative($bit) ^ $no_call_inverted}]
}

# The cone must be exactly that function under these polarities.
proc no_call_model {largest} {
  expr {(($largest >> 15) & 1) | ($largest == 0)}
}
set points {0 0xffff 0x8000 0x7fff}
for {set bit 0} {$bit < 16} {incr bit} { lappend points [expr {1 << $bit}] }
expr {srand(1)}
for {set i 0} {$i < 64} {incr i} { lappend points [expr {int(rand() * 65536)}] }
foreach point $points {
  dict for {bit net} $largest_nets {
    set values($net) [expr {(($point >> $bit) & 1) ^ $largest_polarity($bit)}]
  }
  evaluate $no_call_gates values
  if {$values([$no_call_d_net getName]) != ([no_call_model $point] ^ $no_call_inverted)} {
    fail [format "scaled_no_call D disagrees with rank_largest\[15\] | (rank_largest == 0) at 0x%04x" $point]
  }
}
puts "scaled_no_call D carries [expr {$no_call_inverted ? "the complement" : "the value"}]\
      ([llength $no_call_gates] gates, [llength $points] points checked)"
step_done polarity_largest

# ------------------------------------------------------------------------------
# Polarity of rank_second against rank_largest
# ------------------------------------------------------------------------------

# rank_largest and rank_second load the same corrected intensity bits through
# the ranking selects. A leaf whose flip changes exactly one bit of the 32
# register inputs, bit i of one of them, is data of that bit, and the sense
# of the change is the polarity of leaf and register. A leaf seen so at both
# registers gives their relative polarity; every such leaf must agree.
set rank_d_nets {}
dict for {bit inst} $largest_registers {
  dict set rank_d_nets [[[$inst findITerm D] getNet] getName] [list largest $bit]
}
dict for {bit inst} $second_registers {
  dict set rank_d_nets [[[$inst findITerm D] getNet] getName] [list second $bit]
}
if {[dict size $rank_d_nets] != 32} { fail "rank registers share D nets" }

set roots {}
foreach name [dict keys $rank_d_nets] { lappend roots [$block findNet $name] }
lassign [logic_cone $roots] rank_gates rank_leaves
puts "rank D cones: [llength $rank_gates] gates, [dict size $rank_leaves] leaves"

set leaf_names [dict keys $rank_leaves]
array unset seen
for {set trial 0} {$trial < 400} {incr trial} {
  foreach name $leaf_names { set values($name) [expr {int(rand() * 2)}] }
  evaluate $rank_gates values
  set before {}
  foreach name [dict keys $rank_d_nets] { lappend before $values($name) }
  foreach leaf $leaf_names {
    set values($leaf) [expr {!$values($leaf)}]
    evaluate $rank_gates values
    set changed {}
    foreach name [dict keys $rank_d_nets] old $before {
      if {$values($name) != $old} { lappend changed $name }
    }
    if {[llength $changed] == 1} {
      lassign [dict get $rank_d_nets [lindex $changed 0]] register bit
      dict set seen($leaf,$bit) $register [expr {$values($leaf) ^ $values([lindex $changed 0])}] 1
    }
    set values($leaf) [expr {!$values($leaf)}]
  }
  if {$trial >= 32} {
    set open 0
    for {set bit 0} {$bit < 16} {incr bit} {
      set both 0
      foreach leaf $leaf_names {
        if {[info exists seen($leaf,$bit)] && [dict size $seen($leaf,$bit)] == 2} { incr both }
      }
      if {$both < 2} { incr open }
    }
    if {!$open} break
  }
  evaluate $rank_gates values
}
puts "rank D cones sensitized in [expr {$trial + 1}] random states"

for {set bit 0} {$bit < 16} {incr bit} {
  set votes {}
  foreach leaf $leaf_names {
    if {![info exists seen($leaf,$bit)]} continue
    set senses $seen($leaf,$bit)
    if {[dict size $senses] != 2} continue
    if {[dict size [dict get $senses largest]] != 1 || [dict size [dict get $senses second]] != 1} {
      fail "leaf $leaf reaches bit $bit in both senses"
    }
    lappend votes [expr {[lindex [dict keys [dict get $senses largest]] 0] ^
                         [lindex [dict keys [dict get $senses second]] 0]}]
  }
  if {[llength $votes] < 2 || [llength [lsort -unique $votes]] != 1} {
    fail "relative polarity of rank_second\[$bit\] undecided ([llength $votes] leaves: $votes)"
  }
  lassign [register_output [dict get $largest_registers $bit]] - largest_inverted
  lassign [register_output [dict get $second_registers $bit]] - second_inverted
  set second_polarity($bit) [expr {$largest_polarity($bit) ^ [lindex $votes 0] ^ $largest_inverted ^ $second_inverted}]
}

puts "bit  rank_largest  rank_second  compare"
for {set bit 0} {$bit < 16} {incr bit} {
  set same [expr {$largest_polarity($bit) == $second_polarity($bit)}]
  puts [format "%3d  %-12s  %-11s  %s" $bit [lindex {true complement} $largest_polarity($bit)] \
            [lindex {true complement} $second_polarity($bit)] [lindex {XOR XNOR} $same]]
}
step_done polarity_second

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------

# Every instance's place, to show that none of them moves
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# Slack of the paths through the nets that the change touches, before and after
proc touched_slacks {nets} {
  set pins {}
  foreach name $nets {
    set net [get_nets -quiet $name]
    if {$net ne ""} { lappend pins {*}[get_pins -quiet -of_objects $net] }
  }
  set slacks {}
  foreach corner {slow fast} {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -through $pins -path_delay $delay -corner $corner] 0]
      dict set slacks $corner,$delay [expr {$path eq "" ? "none" : [get_property $path slack]}]
    }
  }
  return $slacks
}

set rewired_nets {}
foreach registers [list $largest_registers $second_registers] {
  dict for {bit inst} $registers {
    lappend rewired_nets [[lindex [register_output $inst] 0] getName]
  }
}
lappend rewired_nets [$no_call_d_net getName]
set timed_nets [concat $rewired_nets [[lindex [register_output $no_call_register] 0] getName]]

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
set drc_before [drc_count $eco_dir/start_drc.rpt]
step_done drc_before

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules_file -for_timing
set_propagated_clock [all_clocks]
set slacks_before [touched_slacks $timed_nets]
set design_before {}
foreach corner {slow fast} {
  dict set design_before $corner,max [worst_slack -max -corner $corner]
  dict set design_before $corner,min [worst_slack -min -corner $corner]
}
puts "before: touched paths $slacks_before"
puts "before: design        $design_before"
step_done timing_before

# ------------------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------------------

# New cells go on sites that only fill and decap cells hold, near their
# loads. The rows of a window around the registers are indexed once: cells
# that stay, and spacers that may give way.
set window_margin [expr {20 * $dbu}]
set x_values {}
set y_values {}
foreach registers [list $largest_registers $second_registers $no_call_registers] {
  dict for {bit inst} $registers {
    set box [$inst getBBox]
    lappend x_values [$box xMin] [$box xMax]
    lappend y_values [$box yMin] [$box yMax]
  }
}
set window [list [expr {[tcl::mathfunc::min {*}$x_values] - $window_margin}] \
                 [expr {[tcl::mathfunc::min {*}$y_values] - $window_margin}] \
                 [expr {[tcl::mathfunc::max {*}$x_values] + $window_margin}] \
                 [expr {[tcl::mathfunc::max {*}$y_values] + $window_margin}]]
lassign $window window_x0 window_y0 window_x1 window_y1

proc overlaps {a0 a1 b0 b1} { expr {$a0 < $b1 && $b0 < $a1} }

set window_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {![overlaps [$box yMin] [$box yMax] $window_y0 $window_y1]} continue
  if {![overlaps [$box xMin] [$box xMax] $window_x0 $window_x1]} continue
  lappend window_rows [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$row getOrient] \
                           [[$row getSite] getWidth]]
}

# Kept cells of one row height are listed by row, taller ones apart.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
array unset keeps
array unset spacers
set tall_keeps {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![overlaps [$box yMin] [$box yMax] $window_y0 $window_y1]} continue
  if {![overlaps [$box xMin] [$box xMax] $window_x0 $window_x1]} continue
  set entry [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] $inst]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend spacers([$box yMin]) $entry
  } elseif {[$box dy] == $row_height} {
    lappend keeps([$box yMin]) $entry
  } else {
    lappend tall_keeps $entry
  }
}
set blockage_boxes {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockage_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A span of a row is free if no kept cell or blockage overlaps it and
# spacers cover it whole.
proc span_is_free {x0 x1 y0 y1} {
  set nearby $::tall_keeps
  if {[info exists ::keeps($y0)]} { lappend nearby {*}$::keeps($y0) }
  foreach entry $nearby {
    lassign $entry a0 a1 b0 b1
    if {[overlaps $x0 $x1 $a0 $a1] && [overlaps $y0 $y1 $b0 $b1]} { return 0 }
  }
  foreach box $::blockage_boxes {
    lassign $box a0 b0 a1 b1
    if {[overlaps $x0 $x1 $a0 $a1] && [overlaps $y0 $y1 $b0 $b1]} { return 0 }
  }
  set covered $x0
  if {![info exists ::spacers($y0)]} { return 0 }
  foreach entry [lsort -integer -index 0 $::spacers($y0)] {
    lassign $entry a0 a1
    if {$a1 <= $covered} continue
    if {$a0 > $covered} break
    set covered $a1
    if {$covered >= $x1} { return 1 }
  }
  return 0
}

# Nearest free span to a point, by the distance of the cell's centre
proc free_site {master x y} {
  set width  [$master getWidth]
  set height [$master getHeight]
  set best ""
  set best_cost inf
  foreach row [lsort -real -index 0 [lmap row $::window_rows {
                 list [expr {abs(([lindex $row 2] + [lindex $row 3]) / 2.0 - $y)}] {*}$row }]] {
    lassign $row dy row_x0 row_x1 row_y0 row_y1 orient site_width
    if {$dy >= $best_cost} break
    if {$row_y1 - $row_y0 != $height} continue
    set first [expr {max(0, int(floor(($::window_x0 - $row_x0) / double($site_width))))}]
    set last  [expr {int(floor(($row_x1 - $width - $row_x0) / double($site_width)))}]
    set ideal [expr {round(($x - $width / 2.0 - $row_x0) / double($site_width))}]
    for {set offset 0} {$offset <= $last - $first} {incr offset} {
      if {$dy + $offset * $site_width >= $best_cost} break
      foreach site [list [expr {$ideal - $offset}] [expr {$ideal + $offset}]] {
        if {$site < $first || $site > $last} continue
        set x0 [expr {$row_x0 + $site * $site_width}]
        set cost [expr {$dy + abs($x0 + $width / 2.0 - $x)}]
        if {$cost >= $best_cost} continue
        if {[span_is_free $x0 [expr {$x0 + $width}] $row_y0 $row_y1]} {
          set best [list $x0 $row_y0 $orient]
          set best_cost $cost
        }
      }
    }
  }
  if {$best eq ""} { fail "no free site for [$master getName] near [expr {$x / $dbu}] [expr {$y / $dbu}]" }
  return $best
}

# Places a new cell: the spacers under it are removed and listed.
set removed_spacers {}
proc place_cell {inst x y} {
  lassign [free_site [$inst getMaster] $x $y] x0 y0 orient
  set x1 [expr {$x0 + [[$inst getMaster] getWidth]}]
  set kept {}
  foreach entry $::spacers($y0) {
    lassign $entry a0 a1 b0 b1 spacer
    if {[overlaps $x0 $x1 $a0 $a1]} {
      lappend ::removed_spacers [list [$spacer getName] [[$spacer getMaster] getName] \
                                     [expr {$a0 / double($::dbu)}] [expr {$b0 / double($::dbu)}]]
      odb::dbInst_destroy $spacer
    } else {
      lappend kept $entry
    }
  }
  set ::spacers($y0) $kept
  $inst setOrient $orient
  $inst setLocation $x0 $y0
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  lappend ::keeps($y0) [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] $inst]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

step_done free_sites

# ------------------------------------------------------------------------------
# New logic
# ------------------------------------------------------------------------------

# Sixteen compares, an AND tree of two levels, and the term joined into the
# register's functional input. A bit whose two registers differ in polarity
# compares with XOR, since their outputs are then unequal when the values
# are equal.
set cell_masters {
  XNOR    XNOR2x1_ASAP7_75t_R
  XOR     XOR2x1_ASAP7_75t_R
  and4    AND4x1_ASAP7_75t_R
  or2     OR2x2_ASAP7_75t_R
  and2    AND2x2_ASAP7_75t_R
  inv     INVx1_ASAP7_75t_R
}
dict for {kind name} $cell_masters {
  if {[$db findMaster $name] eq "NULL"} { fail "master $name is missing" }
}

# Wire signatures, to find every net whose wiring the route changes
proc wire_signatures {} {
  set signatures {}
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { dict set signatures [$net getName] [$wire getLength],[$wire length] }
  }
  return $signatures
}
set wires_before [wire_signatures]

global_route -start_incremental

set new_cells {}
set new_nets {}
proc new_cell {kind name} {
  set inst [odb::dbInst_create $::block [$::db findMaster [dict get $::cell_masters $kind]] $name]
  lappend ::new_cells $inst
  return $inst
}
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  lappend ::new_nets $name
  return $net
}
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { fail "[[$inst getMaster] getName] has no pin $pin" }
  $iterm connect $net
}

set compares {}
for {set bit 0} {$bit < 16} {incr bit} {
  set largest [dict get $largest_registers $bit]
  set second  [dict get $second_registers $bit]
  set kind [expr {$largest_polarity($bit) == $second_polarity($bit) ? "XNOR" : "XOR"}]
  set inst [new_cell $kind u_call.tie_compare_$bit]
  place_cell $inst {*}[mean_point [list [centre $largest] [centre $second]]]
  connect $inst A [lindex [register_output $largest] 0]
  connect $inst B [lindex [register_output $second] 0]
  connect $inst Y [new_net u_call.tie_bit_$bit]
  lappend compares [list {*}[centre $inst] $inst]
}

# Neighbouring compares share a group gate.
set groups {}
set ordered [lsort -real -index 1 [lsort -real -index 0 $compares]]
for {set group 0} {$group < 4} {incr group} {
  set members [lrange $ordered [expr {4 * $group}] [expr {4 * $group + 3}]]
  set inst [new_cell and4 u_call.tie_group_$group]
  place_cell $inst {*}[mean_point [lmap member $members { lrange $member 0 1 }]]
  foreach member $members pin {A B C D} {
    connect $inst $pin [[[lindex $member 2] findITerm Y] getNet]
  }
  connect $inst Y [new_net u_call.tie_part_$group]
  lappend groups [centre $inst]
}

set register_point [centre $no_call_register]
set equal [new_cell and4 u_call.tie_equal]
place_cell $equal {*}[mean_point [list [mean_point $groups] $register_point]]
foreach group {0 1 2 3} pin {A B C D} {
  connect $equal $pin [$block findNet u_call.tie_part_$group]
}
set equal_net [new_net u_call.tie_match]
connect $equal Y $equal_net

# The register takes old | equal where D carries the value, and
# old & !equal where it carries the complement.
set join_point [mean_point [list [centre [[net_driver $no_call_d_net] getInst]] $register_point]]
if {$no_call_inverted} {
  set inverter [new_cell inv u_call.tie_unequal]
  place_cell $inverter {*}$join_point
  connect $inverter A $equal_net
  set equal_net [new_net u_call.tie_mismatch]
  connect $inverter Y $equal_net
  set join [new_cell and2 u_call.tie_no_call]
} else {
  set join [new_cell or2 u_call.tie_no_call]
}
place_cell $join {*}$join_point
set register_input [$no_call_register findITerm D]
$register_input disconnect
connect $join A $no_call_d_net
connect $join B $equal_net
set join_net [new_net u_call.tie_no_call_d]
connect $join Y $join_net
$register_input connect $join_net

puts "added [llength $new_cells] cells and [llength $new_nets] nets, removed [llength $removed_spacers] spacers"
step_done place_connect

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Nets that gained or lost a pin lose their wires and are routed anew.
set touched_nets [concat $rewired_nets $new_nets]
foreach name $touched_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
step_done global_route

# A routed block can stop detailed routing on a pin without access (DRT-1231)
# on a net that was not touched. That net loses its wires too, and the
# route is run again.
set route_report $eco_dir/route_drc.rpt
set extra_nets {}
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $route_report -verbose 1} message]} break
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
set rerouted {}
dict for {name signature} $wires_after {
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $signature} {
    lappend rerouted $name
  }
}
set moved_wires [lmap name $rerouted { expr {$name in $touched_nets ? [continue] : $name} }]
puts "rerouted [llength $rerouted] nets, [llength $moved_wires] of them untouched"
step_done route_compare

# ------------------------------------------------------------------------------
# Fill and power
# ------------------------------------------------------------------------------

# The gaps beside the new cells take the spacers that the layout already
# uses.
set spacer_masters {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} { lappend spacer_masters [$master getName] }
  }
}
set used_spacers {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $spacer_masters} { dict set used_spacers $name 1 }
}
set instances_before_fill [llength [$block getInsts]]
filler_placement -prefix ECO_FILLER_ [dict keys $used_spacers]
set added_spacers {}
foreach inst [$block getInsts] {
  if {[string match ECO_FILLER_* [$inst getName]]} {
    lappend added_spacers [list [$inst getName] [[$inst getMaster] getName] \
                               {*}[lmap value [$inst getLocation] { expr {$value / double($dbu)} }]]
  }
}
if {[llength $added_spacers] != [llength [$block getInsts]] - $instances_before_fill} {
  fail "fill added cells under other names"
}

global_connect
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
puts "cells moved = [llength $moved]"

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

set wiring_faults [check_wiring]
set drc_after [drc_count $eco_dir/drc.rpt]
puts "route DRC: $drc_before violations before, $drc_after after; wiring faults: $wiring_faults"
step_done checks

# ------------------------------------------------------------------------------
# Timing after the change
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $rules_file -for_timing
set slacks_after [touched_slacks [concat $timed_nets $new_nets]]
set design_after {}
foreach corner {slow fast} {
  dict set design_after $corner,max [worst_slack -max -corner $corner]
  dict set design_after $corner,min [worst_slack -min -corner $corner]
}
puts "after: touched paths $slacks_after"
puts "after: design        $design_after"

# Repair is needed only where a path through the touched nets misses. A
# setup miss takes the new cells to LVT, which keeps their footprints, pins
# and wires. The new paths have four gates, so hold cannot miss on them.
proc misses {slacks} {
  set found {}
  dict for {key slack} $slacks {
    if {$slack ne "none" && $slack < 0} { lappend found $key $slack }
  }
  return $found
}
set repair "not needed"
if {[llength [misses $slacks_after]]} {
  puts "touched paths miss: [misses $slacks_after]"
  foreach inst $new_cells {
    set faster [regsub {_R$} [[$inst getMaster] getName] _L]
    replace_cell [$inst getName] [lindex [get_lib_cells */$faster] 0]
  }
  set slacks_after [touched_slacks [concat $timed_nets $new_nets]]
  puts "after LVT swap: touched paths $slacks_after"
  if {[llength [misses $slacks_after]]} { fail "touched paths still miss: [misses $slacks_after]" }
  set repair "new cells swapped to LVT"
}
step_done timing_after

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db $eco_dir/6_final.odb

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
write_verilog $eco_dir/6_final_physical.v
write_verilog -remove_cells $physical_masters $eco_dir/6_final.v

# The final DEF leaves out the routing obstructions of the keep-out, as the
# flow's final step does.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $eco_dir/6_final.def
step_done write

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set rule [string repeat - 78]
set report [open $eco_dir/eco_report.txt w]
puts $report "No-call tie ECO of $start_dir/6_final.odb"
puts $report ""
puts $report "Register outputs (complement: the output carries the inverse of the RTL value)"
puts $report $rule
puts $report [format "%-4s  %-28s %-11s  %-28s %-11s  %s" bit rank_largest output rank_second output compare]
for {set bit 0} {$bit < 16} {incr bit} {
  set largest [dict get $largest_registers $bit]
  set second  [dict get $second_registers $bit]
  puts $report [format "%-4d  %-28s %-11s  %-28s %-11s  %s" $bit \
                    [[lindex [register_output $largest] 0] getName] [lindex {true complement} $largest_polarity($bit)] \
                    [[lindex [register_output $second] 0] getName] [lindex {true complement} $second_polarity($bit)] \
                    [[[$block findInst u_call.tie_compare_$bit] getMaster] getName]]
}
puts $report [format "scaled_no_call D carries %s; joined by %s" \
                  [expr {$no_call_inverted ? "the complement" : "the value"}] [[$join getMaster] getName]]
puts $report ""

puts $report "Cells added: [llength $new_cells]"
puts $report $rule
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $report [format "%-24s %-22s %9.3f %9.3f  %s" [$inst getName] [[$inst getMaster] getName] \
                    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
}
puts $report ""
puts $report "Fill and decap cells removed under the new cells: [llength $removed_spacers]"
puts $report $rule
foreach entry $removed_spacers {
  puts $report [format "%-24s %-22s %9.3f %9.3f" {*}$entry]
}
puts $report ""
puts $report "Fill and decap cells added in the gaps left: [llength $added_spacers]"
puts $report $rule
foreach entry $added_spacers {
  puts $report [format "%-24s %-22s %9.3f %9.3f" {*}$entry]
}
puts $report ""
puts $report "Cells moved: [llength $moved] [join $moved]"
puts $report "Placement check: [expr {$placement_faults ? "failed: $placement_message" : "legal"}]"
puts $report "New cells without supply: [llength $unpowered] [join $unpowered]"
puts $report ""

puts $report "Nets touched and routed anew: [llength $touched_nets]"
puts $report $rule
puts $report [join $touched_nets \n]
puts $report ""
puts $report "Untouched nets whose wires the router moved: [llength $moved_wires]"
puts $report $rule
puts $report [join $moved_wires \n]
if {[llength $extra_nets]} {
  puts $report "Nets unrouted after DRT-1231: [join $extra_nets]"
}
puts $report ""
puts $report "Route DRC (router's own check): $drc_before before, $drc_after after"
puts $report "Wiring faults: $wiring_faults"
puts $report ""

puts $report "Slack in ps, extracted wires (paths through the touched nets; whole design)"
puts $report $rule
puts $report [format "%-12s %12s %12s %12s %12s" check "paths before" "paths after" "design before" "design after"]
foreach key {slow,max slow,min fast,max fast,min} {
  set label [string map {,max " setup" ,min " hold"} $key]
  puts $report [format "%-12s %12.1f %12.1f %12.1f %12.1f" $label [dict get $slacks_before $key] \
                    [dict get $slacks_after $key] [dict get $design_before $key] [dict get $design_after $key]]
}
puts $report "Timing repair: $repair"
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
puts "wrote $eco_dir/eco_report.txt"

if {[llength $moved] || $placement_faults || [llength $unpowered] || $wiring_faults || $drc_after > $drc_before} {
  fail "the ECO layout fails its checks, see $eco_dir/eco_report.txt"
}
