# ==============================================================================
# check_floorplan.tcl    Layout against the floorplan, scan and spare plans
# ==============================================================================

set failures 0
set open_rules 0

# A failing rule that signoff/pending lists as floorplan.RULE stays open and
# does not fail the check.
set pending {}
if {[info exists ::env(PENDING_FILE)] && [file exists $::env(PENDING_FILE)]} {
  set file [open $::env(PENDING_FILE)]
  foreach line [split [read $file] \n] {
    if {[regexp {^floorplan\.(\S+)} $line -> rule]} { lappend pending $rule }
  }
  close $file
}

proc result {rule ok detail} {
  if {$ok} {
    set status pass
  } elseif {$rule in $::pending} {
    set status open
    incr ::open_rules
  } else {
    set status FAIL
    incr ::failures
  }
  puts [format "%-5s %-20s %s" $status $rule $detail]
}

proc note {rule detail} {
  puts [format "%-5s %-20s %s" note $rule $detail]
}

proc finish {} {
  puts "$::failures rules failed, $::open_rules open"
  exit [expr {$::failures > 0}]
}

# Layout and its stage, placed or final
set stage [expr {[info exists ::env(FLOORPLAN_STAGE)] ? $::env(FLOORPLAN_STAGE) : "placed"}]
if {$stage ni {placed final}} {
  puts "FAIL  FLOORPLAN_STAGE is '$stage', not placed or final"
  exit 1
}

set layout [expr {[info exists ::env(LAYOUT_FILE)] ? $::env(LAYOUT_FILE) : $::env(DEF_FILE)}]
if {[string match *.odb $layout]} {
  read_db $layout
} else {
  foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $layout
}

set block  [ord::get_db_block]
set dbu    [expr {double([$block getDbUnitsPerMicron])}]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set width  [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]

proc um {value} { expr {$value / $::dbu} }

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# Shapes of a net's routed wire as {layer via x0 y0 x1 y1}, a via on its
# lower layer
set shape_walk [odb::dbWireShapeItr]
set wire_shape [odb::dbShape]
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set shapes {}
  $::shape_walk begin $wire
  while {[$::shape_walk next $::wire_shape]} {
    set shape $::wire_shape
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set layer [[$via getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    lappend shapes [list $layer [$shape isVia] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return $shapes
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

set keepout_x0 [expr {0.625 * [$die dx]}]
set keepout_x1 [expr {0.875 * [$die dx]}]
set keepout_y0 [expr {[$die dy] / 3.0}]
set keepout_y1 [expr {2.0 * [$die dy] / 3.0}]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free_area [expr {([$core dx] * [$core dy] - ($keepout_x1 - $keepout_x0) * ($keepout_y1 - $keepout_y0)) / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $free_area}]

# The outline is set for 53% before placement, and repair adds some cells.
result utilization [expr {$utilization >= 52.0 && $utilization <= 62.0}] \
    [format "%.1f%% of the core less the keep-out (52 to 62)" $utilization]
result aspect_ratio [expr {abs($width / $height - 1.5) < 0.01}] \
    [format "%.3f x %.3f um" $width $height]

# ------------------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------------------

set inside {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]} {
    lappend inside [$inst getName]
  }
}
result keepout_cells [expr {[llength $inside] == 0}] \
    "[llength $inside] instances inside [lrange $inside 0 2]"

set low_layers {M1 M2 M3 M4 M5}
set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} { set via [$sbox getBlockVia] }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$sbox getTechLayer] getName]
      }
      if {$layer in $low_layers && [overlaps $sbox $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]} {
        incr shapes
      }
    }
  }
}
result keepout_supply [expr {$shapes == 0}] "$shapes supply shapes on M1-M5 inside"

# The final step writes its DEF without the keep-out's routing blockages,
# so a final layout is judged by its wires instead.
if {$stage eq "final"} {
  set signal_shapes 0
  set crossing 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach shape [wire_shapes $net] {
      incr signal_shapes
      lassign $shape layer via x0 y0 x1 y1
      if {$layer in $low_layers && $x0 < $keepout_x1 && $x1 > $keepout_x0 && $y0 < $keepout_y1 && $y1 > $keepout_y0} {
        incr crossing
      }
    }
  }
  result keepout_routing [expr {$crossing == 0}] \
      "$crossing of $signal_shapes signal wire shapes on M1-M5 inside (final layout, judged by its wires)"
} else {
  set guarded {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $keepout_x0 && [$box xMax] >= $keepout_x1 &&
        [$box yMin] <= $keepout_y0 && [$box yMax] >= $keepout_y1} {
      lappend guarded [[$box getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer $low_layers {
    if {$layer ni $guarded} { lappend missing $layer }
  }
  result keepout_routing [expr {[llength $missing] == 0}] "blockages missing on {$missing}"
}

set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= $keepout_x0 && [$box xMax] >= $keepout_x1 &&
      [$box yMin] <= $keepout_y0 && [$box yMax] >= $keepout_y1 && ![$blockage isSoft]} {
    set placement_blocked 1
  }
}
result keepout_placement $placement_blocked "hard blockage over the keep-out"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Edge and span of each port group, as shares of the outline
set pin_plan {
  {pixel   left   0.34 0.66 {s_axis_pix_*}}
  {record  bottom 0.47 0.70 {s_axis_rec_*}}
  {result  bottom 0.72 0.98 {m_axis_res_*}}
  {clock   top    0.45 0.55 {clk rst_n}}
  {lite    top    0.52 0.80 {lite_clk lite_rst_n s_axil_* irq}}
  {test    top    0.80 0.98 {test_clk test_mode scan_en scan_in* scan_out* jtag_*}}
}

proc pin_place {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set gaps [list left [expr {$x - [$::die xMin]}] right [expr {[$::die xMax] - $x}] \
                 bottom [expr {$y - [$::die yMin]}] top [expr {[$::die yMax] - $y}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
  list $edge $x $y [[$box getTechLayer] getName]
}

set planned {}
foreach entry $pin_plan {
  lassign $entry name edge from to patterns
  set wrong {}
  set order_breaks 0
  set buses {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set match 0
    foreach pattern $patterns { if {[string match $pattern $port]} { set match 1 } }
    if {!$match || [$bterm getSigType] in {POWER GROUND}} continue
    lappend planned $port
    if {[llength [$bterm getBPins]] == 0} { lappend wrong "$port unplaced"; continue }
    lassign [pin_place $bterm] side x y layer
    set along [expr {$edge in {left right} ? $y / [$die dy] : $x / [$die dx]}]
    if {$side ne $edge || $along < $from || $along > $to} {
      lappend wrong [format "%s at %s %.3f" $port $side $along]
    }
    if {[regexp {^(.*)\[(\d+)\]$} $port -> bus bit]} {
      dict lappend buses $bus [list $bit $along]
    }
  }
  dict for {bus bits} $buses {
    set places [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
    set rising  [expr {$places eq [lsort -real $places]}]
    set falling [expr {$places eq [lsort -real -decreasing $places]}]
    if {!$rising && !$falling} { incr order_breaks }
  }
  result pins_$name [expr {[llength $wrong] == 0}] \
      "[llength $wrong] off the $edge span $from-$to [lrange $wrong 0 2]"
  result pins_${name}_order [expr {$order_breaks == 0}] "$order_breaks buses out of order"
}
set unplanned {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $planned} { lappend unplanned [$bterm getName] }
}
result pins_grouped [expr {[llength $unplanned] == 0}] "[llength $unplanned] ports outside the plan [lrange $unplanned 0 4]"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# North banks (slots 0 and 1) stand on the north edge and south banks on the
# south edge. In each pair the pin edges face each other and the read pins
# face the middle band. The north pairs are MY then R0, the south pairs R180
# then MX.
set macro_faults {}
set banks 0
set slices 0
set slice_middles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box    [$inst getBBox]
  set name   [$inst getName]
  set orient [$inst getOrient]
  foreach {gap edge} [list [expr {[$box xMin] - [$core xMin]}] west [expr {[$core xMax] - [$box xMax]}] east \
                           [expr {[$box yMin] - [$core yMin]}] south [expr {[$core yMax] - [$box yMax]}] north] {
    if {$gap != 0 && $gap < 14.0 * $dbu} {
      lappend macro_faults [format "%s %.2f um from the %s edge" $name [um $gap] $edge]
    }
  }
  if {[regexp {u_bank_s(\d)_p(\d)\.} $name -> slot parity]} {
    incr banks
    set north  [expr {$slot < 2}]
    set wanted [lindex [expr {$north ? {MY R0} : {R180 MX}}] [expr {$slot % 2}]]
    if {$orient ne $wanted} { lappend macro_faults "$name in $orient, not $wanted" }
    if {$north && [$box yMax] != [$core yMax]} { lappend macro_faults "$name off the north edge" }
    if {!$north && [$box yMin] != [$core yMin]} { lappend macro_faults "$name off the south edge" }
    if {[$box xMax] > [$die dx] / 2} { lappend macro_faults "$name outside the west half" }
  } elseif {[regexp {u_slice(\d)\.} $name]} {
    incr slices
    if {[$box yMin] != [$core yMin]} { lappend macro_faults "$name off the south edge" }
    lappend slice_middles [expr {([$box xMin] + [$box xMax]) / 2.0 / [$die dx]}]
  } else {
    lappend macro_faults "$name is not a planned macro"
  }
}
set queue_middle [expr {$slices ? [tcl::mathop::+ {*}$slice_middles] / $slices : 0}]
if {$queue_middle < 0.40 || $queue_middle > 0.65} {
  lappend macro_faults [format "record queue centred at %.2f W" $queue_middle]
}
result macros [expr {[llength $macro_faults] == 0 && $banks == 8 && $slices == 3}] \
    "$banks banks, $slices queue slices; [lrange $macro_faults 0 2]"

# Within each pair the partner lies on the pin side
set pair_faults 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {^(.*u_bank_s)(\d)(_p\d\..*)$} [$inst getName] -> head slot tail]} continue
  if {$slot % 2} continue
  set partner [$block findInst $head[expr {$slot + 1}]$tail]
  if {$partner eq "NULL" || [[$partner getBBox] xMin] <= [[$inst getBBox] xMax]} { incr pair_faults }
}
result bank_pairs [expr {$pair_faults == 0}] "$pair_faults pairs apart or crossed"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

proc driver_of {net} {
  if {$net eq "NULL"} { return "" }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list inst [$iterm getInst]] }
  }
  return ""
}

proc is_buffer_like {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { incr inputs }
    if {[$iterm isOutputSignal]} { incr outputs }
  }
  expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isSequential]}
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Group of a register: the group clock multiplexer that drives its clock
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [driver_of $net] kind source
    if {$kind ne "inst"} { return -1 }
    set name [$source getName]
    if {[regexp {^u_clocks\.u_core_mux(\d)\.} $name -> group]} { return $group }
    if {[string match u_clocks.u_lite_mux.* $name]} { return 3 }
    set clock_pin [$source findITerm CLK]
    set net [expr {$clock_pin ne "NULL" ? [$clock_pin getNet] : [input_net $source]}]
  }
  return -1
}

set chain_faults {}
set group_lengths {}
set in_chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL"} { lappend chain_faults "scan_out\[$chain\] missing"; continue }
  set net [$bterm getNet]
  set flops {}
  set start ""
  for {set step 0} {$step < 100000} {incr step} {
    lassign [driver_of $net] kind source
    if {$kind eq "port"} { set start $source; break }
    if {$kind ne "inst"} break
    if {[is_buffer_like $source]} { set net [input_net $source]; continue }
    set scan_input [$source findITerm SI]
    if {$scan_input eq "NULL"} break
    set flops [linsert $flops 0 $source]
    set net [$scan_input getNet]
  }
  if {$start ne "scan_in\[$chain\]"} {
    lappend chain_faults "chain $chain starts at '$start'"
  }
  set groups [lsort -unique [lmap flop $flops { clock_group $flop }]]
  if {[llength $groups] != 1 || [lindex $groups 0] != $chain / 4} {
    lappend chain_faults "chain $chain spans groups {$groups}"
  }
  foreach flop $flops {
    set name [$flop getName]
    if {[string match u_tap.* $name] || [string match u_clocks.* $name]} {
      lappend chain_faults "chain $chain holds test control $name"
    }
    lappend in_chains $name
  }
  dict lappend group_lengths [expr {$chain / 4}] [llength $flops]
}

# Spare flip-flops, whose clock, data and scan pins are tied low, are in no
# chain until a fix uses them.
source [file join [file dirname [info script]] spares.tcl]
set spare_flops {}
foreach name [dict get [spare_cells $block] flops] { dict set spare_flops $name 1 }
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL" || [dict exists $spare_flops [$inst getName]]} continue
  incr scan_flops
}
set apart [expr {[dict size $spare_flops] ? ", [dict size $spare_flops] tied spare flip-flops apart" : ""}]
result scan_chains [expr {[llength $chain_faults] == 0}] "[lrange $chain_faults 0 2]"
result scan_members \
    [expr {[llength $in_chains] == $scan_flops && [llength [lsort -unique $in_chains]] == $scan_flops}] \
    "[llength $in_chains] in chains, $scan_flops scan flip-flops$apart"

set total [tcl::mathop::+ 0 {*}[concat {*}[dict values $group_lengths]]]
dict for {group lengths} $group_lengths {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  set share  [expr {100.0 * [tcl::mathop::+ {*}$lengths] / max(1, $total)}]
  result group${group}_chains [expr {[llength $lengths] == 4 && $spread <= 1}] "lengths {$lengths}"
  result group${group}_share [expr {abs($share - 25.0) <= 2.0}] [format "%.1f%% of the scan flip-flops" $share]
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set config [open $::env(FLOW_CONFIG)]
set settings [read $config]
close $config
regexp -line {^export\s+MAX_ROUTING_LAYER\s*=\s*(\S+)} $settings -> top_layer
result routing_setting [expr {[info exists top_layer] && $top_layer eq "M7"}] \
    "MAX_ROUTING_LAYER [expr {[info exists top_layer] ? $top_layer : {unset}}]"

set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] in {M8 M9 Pad}} { lappend high_pins [$bterm getName] }
    }
  }
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] { incr high_wires }
  foreach shape [wire_shapes $net] {
    lassign $shape layer via
    if {!$via && $layer in {M8 M9 Pad}} { incr high_wires }
  }
}
result routing_layers [expr {[llength $high_pins] == 0 && $high_wires == 0}] \
    "[llength $high_pins] pins, $high_wires wires above M7"


# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

set spare_named {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { lappend spare_named $inst }
}
if {![info exists ::env(SPARE_CHECK)] || $::env(SPARE_CHECK) ne "1"} {
  if {[llength $spare_named]} {
    note spares "[llength $spare_named] spare cells, not judged without SPARE_CHECK=1"
  }
  finish
}

# Cells of one cluster spare_cCC_rRR: kind, master and count, tie cells last
set cluster_plan {
  inv   INVx1_ASAP7_75t_L   2
  buf   BUFx2_ASAP7_75t_L   2
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2  NOR2x1_ASAP7_75t_L  2
  xor2  XOR2x1_ASAP7_75t_L  2
  xnor2 XNOR2x1_ASAP7_75t_L 2
  nand3 NAND3x1_ASAP7_75t_L 1
  nor3  NOR3x1_ASAP7_75t_L  1
  aoi22 AOI22x1_ASAP7_75t_L 1
  oai22 OAI22x1_ASAP7_75t_L 1
  maj   MAJx2_ASAP7_75t_L   1
  sdfh  SDFHx1_ASAP7_75t_L  2
  tielo TIELOx1_ASAP7_75t_L 1
  tiehi TIEHIx1_ASAP7_75t_L 1
}

# The grid's reach of 18 um leaves a register at most that far from a grid
# point, and a cluster's cells spread about 2 um around it.
set reach_limit_um   20.0
set halo_um          2.0
set edge_strip_um    2.16
set capacity_um      30.0
set capacity_points  {u_call.rank_largest* u_call.rank_second* u_call.scaled_no_call*}

set member_masters {}
foreach {kind master count} $cluster_plan {
  if {$kind in {tielo tiehi}} {
    dict set member_masters $kind $master
    continue
  }
  for {set n 1} {$n <= $count} {incr n} { dict set member_masters ${kind}_$n $master }
}

# Clusters by name
set clusters {}
set misnamed {}
foreach inst $spare_named {
  if {[regexp {^(spare_c\d\d_r\d\d)_(.+)$} [$inst getName] -> cluster member] &&
      [dict exists $member_masters $member]} {
    dict set clusters $cluster $member $inst
  } else {
    lappend misnamed [$inst getName]
  }
}

set cluster_faults [lmap name $misnamed { string cat "$name is not a cluster cell" }]
foreach net [$block getNets] {
  set name [$net getName]
  if {![string match spare_* $name]} continue
  if {![regexp {^(spare_c\d\d_r\d\d)_tie_(lo|hi)$} $name -> cluster] || ![dict exists $clusters $cluster]} {
    lappend cluster_faults "net $name of no cluster"
  }
}
set complete {}
set kind_counts {}
dict for {cluster members} $clusters {
  set faults {}
  dict for {member master} $member_masters {
    if {![dict exists $members $member]} {
      lappend faults "$cluster lacks $member"
    } elseif {[set actual [[[dict get $members $member] getMaster] getName]] ne $master} {
      lappend faults "${cluster}_$member is $actual"
    }
  }
  dict for {member inst} $members {
    dict incr kind_counts [regsub {_\d+$} $member {}]
  }
  if {[llength $faults]} {
    lappend cluster_faults {*}$faults
  } else {
    lappend complete $cluster
  }
}
set counts [join [lmap {kind master count} $cluster_plan {
  string cat "$kind [expr {[dict exists $kind_counts $kind] ? [dict get $kind_counts $kind] : 0}]"
}] ", "]
result spare_clusters [expr {[llength $complete] > 0 && [llength $cluster_faults] == 0}] \
    "[llength $complete] of [dict size $clusters] clusters complete, [llength $spare_named] cells ($counts) [lrange $cluster_faults 0 2]"

# Zones: the keep-out, both as derived above and as the layout blocks it,
# each macro with its halo, and the pin-access strip along each core edge
set zones [list [list keep-out $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend zones [list keep-out [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set halo [expr {$halo_um * $dbu}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend zones [list "halo of [$inst getName]" [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                     [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set strip [expr {$edge_strip_um * $dbu}]
lappend zones [list "west strip"  [$core xMin] [$core yMin] [expr {[$core xMin] + $strip}] [$core yMax]] \
              [list "east strip"  [expr {[$core xMax] - $strip}] [$core yMin] [$core xMax] [$core yMax]] \
              [list "south strip" [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $strip}]] \
              [list "north strip" [$core xMin] [expr {[$core yMax] - $strip}] [$core xMax] [$core yMax]]

set zone_faults {}
foreach inst $spare_named {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend zone_faults "[$inst getName] unplaced"
    continue
  }
  foreach zone $zones {
    lassign $zone zone_name x0 y0 x1 y1
    if {[overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
      lappend zone_faults "[$inst getName] in the $zone_name"
      break
    }
  }
}
result spare_zones [expr {[llength $spare_named] > 0 && [llength $zone_faults] == 0}] \
    [format "%d of %d spare cells in the keep-out, a macro halo (%.1f um) or an edge strip (%.2f um) %s" \
         [llength $zone_faults] [llength $spare_named] $halo_um $edge_strip_um [lrange $zone_faults 0 2]]

# Spares that a metal fix uses, from the fix's list (SPARE_USED_FILE): each
# is held to the nets that the list gives its pins, and the other rules judge
# only the spares left.
set used_spares {}
if {[info exists ::env(SPARE_USED_FILE)] && $::env(SPARE_USED_FILE) ne ""} {
  set used_faults {}
  set file [open $::env(SPARE_USED_FILE)]
  foreach line [split [read $file] \n] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] % 2 == 0} {
      lappend used_faults "unread line: $line"
      continue
    }
    dict set used_spares [lindex $fields 0] [lrange $fields 1 end]
  }
  close $file
  set used_pins 0
  dict for {name pins} $used_spares {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend used_faults "$name missing"
      continue
    }
    set listed {}
    foreach {pin net_name} $pins {
      dict set listed $pin 1
      incr used_pins
      set iterm [$inst findITerm $pin]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
      set actual [expr {$net eq "NULL" ? "-" : [$net getName]}]
      if {$actual ne $net_name} { lappend used_faults "$name/$pin on $actual, not $net_name" }
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {![dict exists $listed [[$iterm getMTerm] getName]]} {
        lappend used_faults "$name/[[$iterm getMTerm] getName] not listed"
      }
    }
  }
  result spare_used [expr {[dict size $used_spares] > 0 && [llength $used_faults] == 0}] \
      "[dict size $used_spares] used spares, $used_pins pins, [llength $used_faults] off their fix nets [lrange $used_faults 0 2]"
}

# Inputs on the cluster's own tie nets
proc tie_fault {cluster net} {
  set name [$net getName]
  if {![regexp "^${cluster}_tie_(lo|hi)\$" $name -> value]} { return "on $name" }
  set tie_pin [expr {$value eq "lo" ? "${cluster}_tielo/L" : "${cluster}_tiehi/H"}]
  if {[llength [$net getBTerms]]} { return "on $name, which reaches a port" }
  set drivers {}
  foreach iterm [$net getITerms] {
    set owner [[$iterm getInst] getName]
    if {![string match ${cluster}_* $owner]} { return "on $name, which also reaches $owner" }
    if {[$iterm isOutputSignal]} { lappend drivers $owner/[[$iterm getMTerm] getName] }
  }
  if {$drivers ne [list $tie_pin]} { return "on $name, driven by {$drivers}" }
  return ""
}

set spare_cells_judged 0
set input_pins 0
set input_faults {}
set output_pins 0
set output_faults {}
dict for {cluster members} $clusters {
  dict for {member inst} $members {
    if {$member in {tielo tiehi} || [dict exists $used_spares [$inst getName]]} continue
    incr spare_cells_judged
    foreach iterm [$inst getITerms] {
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        incr input_pins
        if {$net eq "NULL"} {
          lappend input_faults "$pin floating"
        } elseif {[set fault [tie_fault $cluster $net]] ne ""} {
          lappend input_faults "$pin $fault"
        }
      } elseif {[$iterm isOutputSignal]} {
        incr output_pins
        if {$net ne "NULL"} { lappend output_faults "$pin on [$net getName]" }
      }
    }
  }
}
result spare_inputs [expr {$input_pins > 0 && [llength $input_faults] == 0}] \
    "[llength $input_faults] of $input_pins inputs of $spare_cells_judged spares off their cluster's tie nets [lrange $input_faults 0 2]"
result spare_outputs [expr {$output_pins > 0 && [llength $output_faults] == 0}] \
    "[llength $output_faults] of $output_pins outputs connected [lrange $output_faults 0 2]"

# Flip-flops out of every chain
set scan_spares 0
set scan_faults {}
dict for {cluster members} $clusters {
  dict for {member inst} $members {
    if {![string match sdfh_* $member] || [dict exists $used_spares [$inst getName]]} continue
    incr scan_spares
    set name [$inst getName]
    foreach pin {CLK D SE SI} {
      set iterm [$inst findITerm $pin]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
      if {$net eq "NULL" || [$net getName] ne "${cluster}_tie_lo"} {
        lappend scan_faults "$name/$pin [expr {$net eq "NULL" ? "open" : "on [$net getName]"}]"
      }
    }
    set output [$inst findITerm QN]
    set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend scan_faults "$name/QN reaches [$net getName]"
    }
    if {$name in $in_chains} { lappend scan_faults "$name in a chain" }
  }
}
result spare_scan [expr {$scan_spares > 0 && [llength $scan_faults] == 0}] \
    "[llength $scan_faults] faults in $scan_spares spare flip-flops (CLK, D, SE, SI on the tie-low net, QN open, in no chain) [lrange $scan_faults 0 2]"

# Distance from every register to its nearest complete cluster's centre, the
# mean of the cluster's cell centres
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
set centres {}
foreach cluster $complete {
  set xs 0.0
  set ys 0.0
  set members [dict get $clusters $cluster]
  dict for {member inst} $members {
    lassign [centre $inst] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  lappend centres [list $cluster [expr {$xs / [dict size $members]}] [expr {$ys / [dict size $members]}]]
}

set registers 0
set worst -1.0
set worst_register ""
set worst_cluster ""
set rank_box {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [$master findMTerm CLK] eq "NULL" || [string match spare_* $name]} continue
  incr registers
  lassign [centre $inst] x y
  set nearest inf
  set nearest_cluster ""
  foreach entry $centres {
    lassign $entry cluster cx cy
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set nearest_cluster $cluster
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_register $name
    set worst_cluster $nearest_cluster
  }
  foreach pattern $capacity_points {
    if {![string match $pattern $name]} continue
    set box [$inst getBBox]
    set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $dbu} }]
    if {![llength $rank_box]} { set rank_box $corners }
    lassign $rank_box x0 y0 x1 y1
    lassign $corners a0 b0 a1 b1
    set rank_box [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
  }
}
if {[llength $centres] && $registers} {
  result spare_reach [expr {$worst <= $reach_limit_um}] \
      [format "worst %.2f um (limit %.0f), %s to %s; %d registers, %d complete clusters" \
           $worst $reach_limit_um $worst_register $worst_cluster $registers [llength $centres]]
} else {
  result spare_reach 0 "$registers registers, [llength $centres] complete clusters"
}

# dont_touch, which only the database carries
if {[string match *.odb $layout]} {
  set kept 0
  set free 0
  set touch_faults {}
  dict for {cluster members} $clusters {
    dict for {member inst} $members {
      if {$member in {tielo tiehi}} continue
      set flop [string match sdfh_* $member]
      if {[$inst isDoNotTouch] == $flop} {
        lappend touch_faults "[$inst getName] [expr {$flop ? "dont_touch" : "not dont_touch"}]"
      } elseif {$flop} {
        incr free
      } else {
        incr kept
      }
    }
  }
  result spare_dont_touch [expr {$kept + $free > 0 && [llength $touch_faults] == 0}] \
      "$kept combinational spares dont_touch, $free flip-flops free, [llength $touch_faults] wrong [lrange $touch_faults 0 2]"
} else {
  note spare_dont_touch "not judged: a DEF carries no dont_touch, the database (.odb) does"
}

# Spares near the tie fix's registers, for the integration notes
if {![llength $rank_box]} {
  result spare_capacity 0 "no registers match {$capacity_points}"
} else {
  lassign $rank_box x0 y0 x1 y1
  set near {}
  set xor_class 0
  set other_gates 0
  set near_flops 0
  foreach entry $centres {
    lassign $entry cluster cx cy
    set distance [expr {hypot(max($x0 - $cx, 0.0, $cx - $x1), max($y0 - $cy, 0.0, $cy - $y1))}]
    if {$distance > $capacity_um} continue
    lappend near $cluster
    foreach member [dict keys [dict get $clusters $cluster]] {
      switch -glob $member {
        xor2_* - xnor2_* { incr xor_class }
        sdfh_*           { incr near_flops }
        tielo - tiehi    {}
        default          { incr other_gates }
      }
    }
  }
  note spare_capacity [format "%d clusters within %.0f um of the u_call rank and no-call registers (%.1f %.1f %.1f %.1f um): %d XOR-class, %d other gates, %d flip-flops; %s" \
      [llength $near] $capacity_um $x0 $y0 $x1 $y1 $xor_class $other_gates $near_flops [lsort $near]]
}

finish
