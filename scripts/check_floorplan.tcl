# ==============================================================================
# check_floorplan.tcl    Placed design against the floorplan and scan plan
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

foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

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

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} { incr scan_flops }
}
result scan_chains [expr {[llength $chain_faults] == 0}] "[lrange $chain_faults 0 2]"
result scan_members \
    [expr {[llength $in_chains] == $scan_flops && [llength [lsort -unique $in_chains]] == $scan_flops}] \
    "[llength $in_chains] in chains, $scan_flops scan flip-flops"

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
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] in {M8 M9 Pad}} { incr high_wires }
    }
  }
}
result routing_layers [expr {[llength $high_pins] == 0 && $high_wires == 0}] \
    "[llength $high_pins] pins, $high_wires wires above M7"

puts "$failures rules failed, $open_rules open"
exit [expr {$failures > 0}]
