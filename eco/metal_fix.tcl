# ==============================================================================
# metal_fix.tcl    Counter-saturation fix joined from spares by metal
# ==============================================================================

set start_db   $::env(START_DB)
set metal_dir  $::env(METAL_DIR)
set plan_file  $::env(PLAN_FILE)
set chain_file $::env(CHAIN_FILE)
file mkdir $metal_dir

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
  puts "METAL ECO FAILED: $message"
  exit 1
}

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# Scan group of the lite domain, the clusters searched for the fix's gates,
# and the margin around the changed nets inside which every other net is
# held while the router runs, in um
set scan_group      3
set cluster_reach   30.0
set hold_margin_um  12.0

# Spare kinds and their pins
set kind_pins {
  inv   {A}
  nor2  {A B}
  nand3 {A B C}
  nor3  {A B C}
  maj   {A B C}
  aoi22 {A1 A2 B1 B2}
  oai22 {A1 A2 B1 B2}
}

# ------------------------------------------------------------------------------
# Start layout
# ------------------------------------------------------------------------------

read_db $start_db
source [file join [file dirname [info script]] .. scripts spares.tcl]
source $plan_file

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc distance {a b} { expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])} }
proc mean {points} {
  set xs 0.0
  set ys 0.0
  foreach point $points {
    set xs [expr {$xs + [lindex $point 0]}]
    set ys [expr {$ys + [lindex $point 1]}]
  }
  list [expr {$xs / [llength $points]}] [expr {$ys / [llength $points]}]
}
proc iterm_of {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} { fail "no instance $inst_name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { fail "no pin $inst_name/$pin" }
  return $iterm
}
proc net_of {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { fail "no net $name" }
  return $net
}

# Every cell's place and every net's pins and wires, to show what changed
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]
}
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      lappend shapes [list via $via {*}[$shape getViaXY]]
    } else {
      lappend shapes [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  return [$wire getLength],[$wire length]
}
set start_pins {}
set start_wires {}
foreach net [$block getNets] {
  dict set start_pins [$net getName] [net_pins $net]
  dict set start_wires [$net getName] [wire_signature $net]
}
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
set drc_before [drc_count $metal_dir/start_drc.rpt]
step_done start_state

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

# A cluster is complete when its 21 cells are untouched spares. The fix takes
# its cells from the complete clusters only.
set spares [spare_cells $block]
set untouched {}
foreach name [concat [dict get $spares flops] [dict get $spares cells]] { dict set untouched $name 1 }
set members {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_c[0-9]+_r[0-9]+)_} [$inst getName] - cluster]} { dict lappend members $cluster $inst }
}
set clusters {}
dict for {cluster insts} $members {
  set complete [expr {[llength $insts] == 21}]
  foreach inst $insts {
    if {![dict exists $untouched [$inst getName]]} { set complete 0 }
  }
  if {$complete} { dict set clusters $cluster [mean [lmap inst $insts { centre $inst }]] }
}
puts "complete clusters: [dict size $clusters] of [dict size $members]"

set free {}
dict for {cluster insts} $members {
  if {![dict exists $clusters $cluster]} continue
  foreach inst $insts {
    if {[regexp {^spare_c[0-9]+_r[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] - kind]} {
      dict lappend free $kind [$inst getName]
    }
  }
}

proc tie_net {inst_name level} {
  regexp {^(spare_c[0-9]+_r[0-9]+)_} $inst_name - cluster
  net_of ${cluster}_tie_$level
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# The order file of the start layout gives each chain's group, length and
# flip-flops in order.
set chains {}
set chain_group {}
set file [open $chain_file]
set current ""
foreach line [split [read $file] \n] {
  if {[regexp {^chain ([0-9]+) group ([0-9]+) } $line - chain group]} {
    set current $chain
    dict set chain_group $chain $group
    dict set chains $chain {}
    continue
  }
  if {$current ne "" && [regexp {^ +[0-9]+ +[01] +[01] +(\S+)$} $line - flop]} {
    dict lappend chains $current $flop
  }
}
close $file
set group_chains [lsort -integer [lmap chain [dict keys $chains] {
  expr {[dict get $chain_group $chain] == $scan_group ? $chain : [continue]}
}]]
if {![llength $group_chains]} { fail "no chain of group $scan_group in $chain_file" }

# The lite domain's leaf nets clock the register interface.
set lite_leaves {}
foreach inst [$block getInsts] {
  if {![string match u_regs.* [$inst getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL"} { dict set lite_leaves [[$clock getNet] getName] 1 }
}

# The fix's place: the registers that it joins and the counters' top bits
set fix_pins {}
foreach key [array names metal_joins] {
  lappend fix_pins [centre [$block findInst [lindex $metal_joins($key) 0]]]
}
foreach inst [$block getInsts] {
  if {[regexp {^u_status\.(overwritten|outside)_count\[15\]} [$inst getName]]} { lappend fix_pins [centre $inst] }
}
set fix_centre [mean $fix_pins]

# Each flip-flop goes into a chain of the group that keeps the group within
# one flip-flop, the first into the shortest. The cut is between two
# neighbours on one lite leaf net, and the spare flip-flop is the one of a
# complete cluster inside the chain's slice (the x span of its flip-flops)
# that is nearest to both neighbours and to the fix.
set lengths {}
foreach chain $group_chains { dict set lengths $chain [llength [dict get $chains $chain]] }
set used_chains {}
set used_spares {}
set flop_choice {}
foreach key {status enable} {
  set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
  set best ""
  foreach chain $group_chains {
    if {$chain in $used_chains || [dict get $lengths $chain] != $shortest} continue
    set flops [dict get $chains $chain]
    set xs [lmap flop $flops { lindex [centre [$block findInst $flop]] 0 }]
    set x_min [tcl::mathfunc::min {*}$xs]
    set x_max [tcl::mathfunc::max {*}$xs]
    set candidates {}
    foreach name [dict get $free sdfh] {
      if {$name in $used_spares} continue
      regexp {^(spare_c[0-9]+_r[0-9]+)_} $name - cluster
      set cx [lindex [dict get $clusters $cluster] 0]
      if {$cx < $x_min || $cx > $x_max} continue
      lappend candidates $name [centre [$block findInst $name]]
    }
    for {set k 0} {$k < [llength $flops] - 1} {incr k} {
      set first  [$block findInst [lindex $flops $k]]
      set second [$block findInst [lindex $flops [expr {$k + 1}]]]
      set leaf [[$first findITerm CLK] getNet]
      if {$leaf ne [[$second findITerm CLK] getNet] || ![dict exists $lite_leaves [$leaf getName]]} continue
      set a [centre $first]
      set b [centre $second]
      if {[distance $a $fix_centre] > $cluster_reach * $dbu} continue
      foreach {name place} $candidates {
        set cost [expr {[distance $place $a] + [distance $place $b] + [distance $place $fix_centre]}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $chain $k $name [$leaf getName]]
        }
      }
    }
  }
  if {$best eq ""} { fail "no cut and spare flip-flop for $key in group $scan_group" }
  lassign $best cost chain k name leaf
  lappend used_chains $chain
  lappend used_spares $name
  dict incr lengths $chain
  dict set flop_choice $key [list $name $chain $k $leaf]
  set flops [dict get $chains $chain]
  puts [format "flip-flop %s: %s in chain %d between %d %s and %d %s, leaf net %s" $key $name $chain \
            [expr {$k + 1}] [lindex $flops $k] [expr {$k + 2}] [lindex $flops [expr {$k + 1}]] $leaf]
}

# ------------------------------------------------------------------------------
# Gates
# ------------------------------------------------------------------------------

# Each gate takes the free spare of its kind, in a complete cluster, nearest
# to the pins that it joins as far as they are known: the registers, the
# flip-flops and the gates already placed, and the registers that it feeds.
set gate_kind {}
set gate_pins {}
set sinks {}
foreach gate $metal_gates {
  lassign $gate name kind pins
  dict set gate_kind $name $kind
  dict set gate_pins $name $pins
}
foreach key {status enable} {
  lassign $metal_flops($key) source register
  dict lappend sinks $source [centre [$block findInst [lindex [dict get $flop_choice $key] 0]]]
}
foreach key [array names metal_joins] {
  lassign $metal_joins($key) register source
  dict lappend sinks $source [centre [$block findInst $register]]
}
# Sinks pass back through the plan to the gates that feed each gate.
foreach gate [lreverse $metal_gates] {
  set name [lindex $gate 0]
  foreach {pin source} [dict get $gate_pins $name] {
    if {[string match g:* $source] && [dict exists $sinks $name]} {
      dict lappend sinks [string range $source 2 end] {*}[dict get $sinks $name]
    }
  }
}

proc source_places {source} {
  switch -glob -- $source {
    n:* {
      set names [split [string range $source 2 end]]
      if {[llength $names] > 1} { return {} }
      set net [net_of [lindex $names 0]]
      return [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [centre [$iterm getInst]] : [continue]} }]
    }
    g:* {
      set name [string range $source 2 end]
      if {![dict exists $::gate_spare $name]} { return {} }
      return [list [centre [$::block findInst [dict get $::gate_spare $name]]]]
    }
    f:* { return [list [centre [$::block findInst [lindex [dict get $::flop_choice [string range $source 2 end]] 0]]]] }
    d:* { return [list [centre [$::block findInst [lindex $::metal_joins([string range $source 2 end]) 0]]]] }
  }
  return {}
}

set gate_spare {}
foreach gate $metal_gates {
  lassign $gate name kind pins
  set places {}
  foreach {pin source} $pins { lappend places {*}[source_places $source] }
  if {[dict exists $sinks $name]} { lappend places {*}[dict get $sinks $name] }
  if {![llength $places]} { set places [list $fix_centre] }
  set anchor [mean $places]
  set best ""
  foreach spare [dict get $free $kind] {
    if {$spare in $used_spares} continue
    set d [distance [centre [$block findInst $spare]] $anchor]
    if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $spare] }
  }
  if {$best eq ""} { fail "no free $kind spare in a complete cluster for $name" }
  lappend used_spares [lindex $best 1]
  dict set gate_spare $name [lindex $best 1]
  puts [format "gate %-14s %-6s %s" $name $kind [lindex $best 1]]
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

# Every net whose pins change is rerouted whole.
set changed {}
proc changed_net {net} { dict set ::changed [$net getName] 1 }

global_route -start_incremental

proc new_net {name} {
  set net [$::block findNet metal_fix_$name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block metal_fix_$name]
    $net setSigType SIGNAL
  }
  changed_net $net
  return $net
}

# An existing net with several copies (a buffered reset) is taken at the
# copy with a pin nearest the spare.
proc source_net {source place} {
  switch -glob -- $source {
    n:* {
      set best ""
      foreach name [split [string range $source 2 end]] {
        set net [net_of $name]
        foreach iterm [$net getITerms] {
          set d [distance [centre [$iterm getInst]] $place]
          if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $net] }
        }
      }
      return [lindex $best 1]
    }
    g:* { return [new_net [string range $source 2 end]] }
    f:* { return [new_net [string range $source 2 end]_n] }
    d:* { return [dict get $::old_d [string range $source 2 end]] }
  }
  fail "unknown source $source"
}

proc join_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    changed_net $old
    $iterm disconnect
  }
  $iterm connect $net
  changed_net $net
}

# The joined registers' old D nets feed the gates, and the gates' outputs
# take the registers' D pins.
set old_d {}
foreach key [array names metal_joins] {
  lassign $metal_joins($key) register source
  set d [iterm_of $register D]
  dict set old_d $key [$d getNet]
  join_pin $d [new_net $source]
}

# The used spares lose dont_touch while they are joined and take it again
# afterwards, so that no later repair changes them.
foreach spare $used_spares { [$block findInst $spare] setDoNotTouch 0 }

set joined {}
foreach gate $metal_gates {
  lassign $gate name kind pins
  set spare [dict get $gate_spare $name]
  set place [centre [$block findInst $spare]]
  foreach {pin source} $pins {
    set iterm [iterm_of $spare $pin]
    if {$source eq "tie_hi" || $source eq "tie_lo"} {
      set level [string range $source 4 end]
      if {[[$iterm getNet] getName] ne [[tie_net $spare $level] getName]} {
        join_pin $iterm [tie_net $spare $level]
      }
      continue
    }
    set net [source_net $source $place]
    join_pin $iterm $net
    lappend joined [list $spare $pin [$net getName]]
  }
  join_pin [iterm_of $spare Y] [new_net $name]
  lappend joined [list $spare Y metal_fix_$name]
}

# Each flip-flop: D from its gate, clock from the neighbours' leaf net, scan
# enable from the first neighbour's, scan in from the first neighbour's scan
# output, and QN to the second neighbour's scan in and to the gates
foreach key {status enable} {
  lassign [dict get $flop_choice $key] spare chain k leaf
  lassign $metal_flops($key) source register
  set flops [dict get $chains $chain]
  set first  [lindex $flops $k]
  set second [lindex $flops [expr {$k + 1}]]
  set scan_in [iterm_of $second SI]
  set link [$scan_in getNet]
  join_pin [iterm_of $spare D] [new_net $source]
  join_pin [iterm_of $spare CLK] [net_of $leaf]
  join_pin [iterm_of $spare SE] [[iterm_of $first SE] getNet]
  join_pin [iterm_of $spare SI] $link
  set output [new_net ${key}_n]
  join_pin [iterm_of $spare QN] $output
  join_pin $scan_in $output
}

foreach name [dict values $gate_spare] { [$block findInst $name] setDoNotTouch 1 }
step_done connect

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# The changed nets lose their wires. Every other net with a pin or a wire
# near them is made special for the route, with a copy of its wires as
# special wires, so that the router keeps it as it is; the copies go again
# afterwards.
# Layers and vias of the changed nets' wires before and after, which give
# the masks that the fix changes
proc shape_layers {net} {
  set layers {}
  foreach shape [wire_shapes $net] {
    if {[lindex $shape 0] eq "via"} {
      set via [lindex $shape 1]
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} { dict set layers [$layer getName] 1 }
      }
    } else {
      dict set layers [[lindex $shape 1] getName] 1
    }
  }
  dict keys $layers
}
set changed_names [lsort [dict keys $changed]]
set layers_before {}
foreach name $changed_names {
  foreach layer [shape_layers [net_of $name]] { dict set layers_before $layer 1 }
}
set xs {}
set ys {}
foreach name $changed_names {
  set net [net_of $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set margin [expr {round($hold_margin_um * $dbu)}]
set region [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
                 [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
puts [format "held region: %.1f %.1f %.1f %.1f um" {*}[lmap v $region { um $v }]]

global_route -end_incremental
step_done global_route

proc overlaps {box region} {
  expr {[$box xMax] >= [lindex $region 0] && [$box xMin] <= [lindex $region 2] &&
        [$box yMax] >= [lindex $region 1] && [$box yMin] <= [lindex $region 3]}
}
set held {}
set held_shapes {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set box [$wire getBBox]
  if {$box eq "NULL" || ![overlaps $box $region]} continue
  set shapes [wire_shapes $net]
  dict set held_shapes [$net getName] $shapes
  $net setSpecial
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      odb::dbSBox_create $swire [lindex $shape 1] [lindex $shape 2] [lindex $shape 3] NONE
    } else {
      odb::dbSBox_create $swire {*}[lrange $shape 1 end] NONE
    }
  }
  lappend held $net
}
puts "held nets: [llength $held]"
step_done hold

set drc_report $metal_dir/route_drc.rpt
if {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} { fail "detailed route: $message" }
step_done detailed_route

foreach net $held {
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  $net clearSpecial
}

# Every held net keeps its shapes, and no other net outside the changed ones
# changes its wires.
set moved_wires {}
foreach net $held {
  if {[wire_shapes $net] ne [dict get $held_shapes [$net getName]]} { lappend moved_wires [$net getName] }
}
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $start_wires $name]} { lappend rerouted $name; continue }
  if {[wire_signature $net] ne [dict get $start_wires $name]} { lappend rerouted $name }
}
foreach name $rerouted {
  if {![dict exists $changed $name]} { lappend moved_wires $name }
}
set moved_wires [lsort -unique $moved_wires]
set layers_after {}
foreach name $changed_names {
  foreach layer [shape_layers [net_of $name]] { dict set layers_after $layer 1 }
}
set layer_order {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9}
proc ordered {layers} {
  lmap layer $::layer_order { expr {[dict exists $layers $layer] ? $layer : [continue]} }
}
set unrouted [lmap name $changed_names { expr {[[net_of $name] getWire] eq "NULL" ? $name : [continue]} }]
puts "rerouted [llength $rerouted] nets, [llength $moved_wires] of them unchanged nets, [llength $unrouted] changed nets without wires"
step_done route_compare

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set cell_changes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} { lappend cell_changes "added $name"; continue }
  if {[dict get $start_places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    lappend cell_changes "changed $name"
  }
}
dict for {name place} $start_places {
  if {[$block findInst $name] eq "NULL"} { lappend cell_changes "removed $name" }
}

set wiring_faults [check_wiring]
set drc_after [drc_count $metal_dir/drc.rpt]
puts "route DRC: $drc_before before, $drc_after after; wiring faults: $wiring_faults; cell changes: [llength $cell_changes]"
step_done checks

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db $metal_dir/6_final.odb

set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} { lappend physical_masters [$master getName] }
  }
}
write_verilog $metal_dir/6_final_physical.v
write_verilog -remove_cells $physical_masters $metal_dir/6_final.v
write_def $metal_dir/6_final.def

# The chain listing that the chip's test patterns are made from: the start's,
# with each flip-flop after its first neighbour
set listing [open $::env(LISTING_FILE)]
set lines [split [string trimright [read $listing] \n] \n]
close $listing
set after {}
foreach key {status enable} {
  lassign [dict get $flop_choice $key] spare chain k leaf
  dict set after "$chain [lindex [dict get $chains $chain] $k]" "$chain $spare"
}
set listing [open $metal_dir/scan_chains.txt w]
set inserted 0
foreach line $lines {
  puts $listing $line
  set key [string map {\\ {}} $line]
  if {[dict exists $after $key]} {
    puts $listing [dict get $after $key]
    incr inserted
  }
}
close $listing
if {$inserted != 2} { fail "the chain listing took $inserted of the 2 flip-flops" }

# The register that each used flip-flop holds, for the equivalence check,
# which pairs registers by name
set map [open $metal_dir/register_map.txt w]
puts $map "# Registers of the RTL held by spare flip-flops, written by eco/metal_fix.tcl"
foreach key {status enable} {
  lassign $metal_flops($key) source register
  puts $map "$register [lindex [dict get $flop_choice $key] 0]"
}
close $map

# The spares that the fix uses, each pin with its net, for the floorplan check
set used [open $metal_dir/spares_used.txt w]
puts $used "# Spares used by the counter-saturation fix, written by eco/metal_fix.tcl"
puts $used "# from $start_db: spare, then each signal pin with its net"
foreach spare $used_spares {
  set pins {}
  foreach iterm [[$block findInst $spare] getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]
  }
  puts $used "$spare $pins"
}
close $used
step_done write

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set rule [string repeat - 78]
set report [open $metal_dir/metal_report.txt w]
puts $report "Counter-saturation fix on $start_db"
puts $report "Plan: $plan_file"
puts $report ""
puts $report "Used spares: kind, gate and spare; each input with its net and the distance to its driver, the output with the distance to each load"
puts $report $rule
foreach gate $metal_gates {
  lassign $gate name kind pins
  set spare [dict get $gate_spare $name]
  set place [centre [$block findInst $spare]]
  puts $report [format "%-6s %-14s %s" $kind $name $spare]
  foreach entry $joined {
    lassign $entry inst pin net_name
    if {$inst ne $spare} continue
    set net [net_of $net_name]
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq [$block findInst $spare]} continue
      if {($pin eq "Y") != [$iterm isOutputSignal]} {
        lappend far [format "%s/%s %.2f um" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
                         [um [distance $place [centre [$iterm getInst]]]]]
      }
    }
    puts $report [format "         %-3s %-28s %s" $pin $net_name [join $far ", "]]
  }
}
foreach key {status enable} {
  lassign [dict get $flop_choice $key] spare chain k leaf
  lassign $metal_flops($key) source register
  set flops [dict get $chains $chain]
  puts $report [format "sdfh   %-14s %s  register %s, chain %d between positions %d and %d, leaf net %s" \
                    $key $spare $register $chain [expr {$k + 1}] [expr {$k + 2}] $leaf]
  foreach neighbour [list [lindex $flops $k] [lindex $flops [expr {$k + 1}]]] {
    puts $report [format "         %-42s %7.2f um" $neighbour \
                      [um [distance [centre [$block findInst $spare]] [centre [$block findInst $neighbour]]]]]
  }
}
puts $report ""
puts $report "Clusters used"
puts $report $rule
set cluster_use {}
foreach spare $used_spares {
  regexp {^(spare_c[0-9]+_r[0-9]+)_} $spare - cluster
  dict lappend cluster_use $cluster $spare
}
dict for {cluster list} $cluster_use {
  puts $report [format "%-16s %6.2f um from the fix  %d spares" $cluster [um [distance [dict get $clusters $cluster] $fix_centre]] [llength $list]]
}
puts $report ""
puts $report "Changed nets: [llength $changed_names]"
puts $report $rule
foreach name $changed_names {
  set before [expr {[dict exists $start_pins $name] ? [llength [dict get $start_pins $name]] : 0}]
  puts $report [format "%-40s pins %3d -> %3d" $name $before [llength [net_pins [net_of $name]]]]
}
puts $report ""
puts $report "Cells added, moved, resized or removed: [llength $cell_changes] [join $cell_changes]"
puts $report "Nets rerouted: [llength $rerouted]"
puts $report "Unchanged nets whose wires moved: [llength $moved_wires] [join $moved_wires]"
puts $report "Changed nets left without wires: [llength $unrouted] [join $unrouted]"
puts $report "Held nets: [llength $held]"
puts $report "Layers of the changed nets' wires before the fix: [ordered $layers_before]"
puts $report "Layers of the changed nets' wires after the fix: [ordered $layers_after]"
puts $report "Route DRC (router's own check): $drc_before before, $drc_after after"
puts $report "Wiring faults: $wiring_faults"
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
puts "wrote $metal_dir/metal_report.txt"

if {[llength $cell_changes] || [llength $moved_wires] || [llength $unrouted] || $wiring_faults || $drc_after > $drc_before} {
  fail "the fixed layout fails its checks, see $metal_dir/metal_report.txt"
}
