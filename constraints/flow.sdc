# ==============================================================================
# flow.sdc    Layout flow constraints for functional and shift repair
# ==============================================================================

# The speed grade gives the core period and the crossing bound.
source constraints/grade.sdc

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports clk]

# The chip divides lite_clk from the core clock, and lite_clk rises with every
# other clk edge. Both are timed as one domain.
create_clock -name lite_clk -period $lite_period -waveform [list 0 $core_period] [get_ports lite_clk]

create_clock -name test_clk -period 1250 [get_ports test_clk]

# Group g's clock gate passes the test-clock pulse in which the shift ring is
# in state g. Each group sees one pulse in four, g test periods late.
create_generated_clock -name shift_clk0 -source [get_ports test_clk] -edges {1 2 9} \
    [get_pins {u_clocks.u_test_gate0.u_icg/GCLK}]
create_generated_clock -name shift_clk1 -source [get_ports test_clk] -edges {3 4 11} \
    [get_pins {u_clocks.u_test_gate1.u_icg/GCLK}]
create_generated_clock -name shift_clk2 -source [get_ports test_clk] -edges {5 6 13} \
    [get_pins {u_clocks.u_test_gate2.u_icg/GCLK}]
create_generated_clock -name shift_clk3 -source [get_ports test_clk] -edges {7 8 15} \
    [get_pins {u_clocks.u_test_gate3.u_icg/GCLK}]

create_clock -name tck -period 20000 [get_ports jtag_tck]

set_clock_uncertainty -setup 30  [get_clocks {core_clk lite_clk}]
set_clock_uncertainty -setup 100 [get_clocks {test_clk shift_clk0 shift_clk1 shift_clk2 shift_clk3 tck}]
set_clock_uncertainty -hold  10  [all_clocks]

# test_mode and scan_en are left free, so that the functional and the shift
# clocks reach the registers together and shift paths get hold repair. The
# group clock multiplexers pass only one of the two sets at a time.
set_clock_groups -logically_exclusive \
    -group [get_clocks {core_clk lite_clk}] \
    -group [get_clocks {test_clk shift_clk0 shift_clk1 shift_clk2 shift_clk3}]

# ------------------------------------------------------------------------------
# Environment
# ------------------------------------------------------------------------------

source constraints/environment.sdc
source constraints/ports.sdc
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Core clock interfaces
# ------------------------------------------------------------------------------

set core_reference [at_mean_arrival core_clk]

set_port_budget $core_reference 500 $pixel_inputs  $pixel_outputs
set_port_budget $core_reference 450 $record_inputs $record_outputs
set_port_budget $core_reference 400 $result_inputs $result_outputs

# ------------------------------------------------------------------------------
# Register interface
# ------------------------------------------------------------------------------

set_port_budget [at_mean_arrival lite_clk] 800 $lite_inputs $lite_outputs

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Chain k of group g runs from scan_in[4g+k] to scan_out[4g+k].
for {set group 0} {$group < 4} {incr group} {
  set bits [lmap chain {0 1 2 3} { expr {4 * $group + $chain} }]
  set_port_budget [at_mean_arrival shift_clk$group] 2000 \
      [get_ports [lmap bit $bits { format {scan_in[%d]} $bit }]] \
      [get_ports [lmap bit $bits { format {scan_out[%d]} $bit }]]
}

# ------------------------------------------------------------------------------
# Test access port
# ------------------------------------------------------------------------------

set_port_budget [at_mean_arrival tck] 2000 $jtag_inputs $jtag_outputs

# TAP transfers to and from the core pass through two-flop synchronizers. The
# setup path is bounded and hold is left to the synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks {core_clk shift_clk2}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks {core_clk shift_clk2}] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks {core_clk shift_clk2}]
set_false_path -hold -from [get_clocks {core_clk shift_clk2}] -to [get_clocks tck]

# The BIST status reaches its TCK synchronizer as 13 separate bits, and done
# changes at least one core clock apart from every fail bit. Each bit's path
# is held to half a core period, which leaves the other half for the core and
# TCK clock skew, so no Capture-DR takes done ahead of a fail bit.
set_max_delay $status_bound -ignore_clock_latency \
    -from [get_cells {u_bist.done* u_bist.fail*}] -to [get_cells u_tap.u_status_sync.sync_meta*]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# rst_n and lite_rst_n are asynchronous and enter two-flop synchronizers.
# They are bounded instead of timed to a clock.
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
