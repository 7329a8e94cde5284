# ==============================================================================
# post_cts.tcl    Lite tree delay, flow constraints and repair after the tree
# ==============================================================================

# ------------------------------------------------------------------------------
# Constraints against the built tree
# ------------------------------------------------------------------------------

# The port budgets count from the registers' mean clock arrival, which only
# a built tree gives, so the flow constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Port buffer of clk
# ------------------------------------------------------------------------------

# clk reaches the four group clock multiplexers straight from its port, and
# the tree builder roots each core tree at a multiplexer's output. A buffer
# at the port gives the port a single load and every core register the same
# added delay, so skew and the port budgets, which count from the mean
# arrival, are unchanged.
set block       [ord::get_db_block]
set clk_net     [$block findNet clk]
set clk_loads   [$clk_net getITerms]
set clk_buffer  [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] u_clocks.clk_port_buffer]
set clk_driven  [odb::dbNet_create $block u_clocks.clk_port_net]
$clk_driven setSigType CLOCK
foreach iterm $clk_loads {
  $iterm disconnect
  $iterm connect $clk_driven
}
[$clk_buffer findITerm A] connect $clk_net
[$clk_buffer findITerm Y] connect $clk_driven
set clk_pin [lindex [[lindex [$clk_net getBTerms] 0] getBPins] 0]
set clk_box [$clk_pin getBBox]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
$clk_buffer setLocation [$clk_box xMin] [expr {[$clk_box yMin] - 2 * $row_height}]
$clk_buffer setPlacementStatus PLACED
puts "Port buffer of clk: [llength $clk_loads] loads moved behind u_clocks.clk_port_buffer"

# ------------------------------------------------------------------------------
# Lite tree delay
# ------------------------------------------------------------------------------

# The tree builder balances each clock on its own, and the small lite tree
# ends about 100 ps before the core tree. Buffers ahead of the functional
# input of the lite clock mux delay it to the core tree's mean at SS. The
# mux's test input is left alone, because the builder already balanced the
# shift clock of group 3 there.
set lite_mux     [$block findInst u_clocks.u_lite_mux.u_mux]
set mux_input    [$lite_mux findITerm A1]
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
lassign [$lite_mux getLocation] mux_x mux_y

set core_latency [mean_clock_arrival core_clk slow]
set lite_latency [mean_clock_arrival lite_clk slow]
set step         0.0
set delay_count  0
while {$core_latency - $lite_latency > $step / 2 && $delay_count < 12} {
  set clock_net [$mux_input getNet]
  set net       [odb::dbNet_create $block u_clocks.lite_delay_net_$delay_count]
  set buffer    [odb::dbInst_create $block $delay_master u_clocks.lite_delay_$delay_count]
  $net setSigType CLOCK
  $mux_input disconnect
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $net
  $mux_input connect $net
  $buffer setLocation $mux_x $mux_y
  $buffer setPlacementStatus PLACED
  incr delay_count

  estimate_parasitics -placement
  set latency [mean_clock_arrival lite_clk slow]
  set step    [expr {$latency - $lite_latency}]
  set lite_latency $latency
}
puts [format "Lite tree delay: %d buffers, core mean %.1f ps, lite mean %.1f ps" \
          $delay_count $core_latency $lite_latency]

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Slack after repair
report_tns
report_wns
report_worst_slack -min
