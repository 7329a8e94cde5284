# ==============================================================================
# shift.sdc    Scan shift mode constraints
# ==============================================================================

# The speed grade gives the core period and the crossing bound.
source constraints/grade.sdc

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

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

set test_clocks [get_clocks {test_clk shift_clk0 shift_clk1 shift_clk2 shift_clk3 tck}]
set_clock_uncertainty -setup 100 $test_clocks
set_clock_uncertainty -hold  10  $test_clocks

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Test mode selects each group's test clock at the group clock multiplexers.
set_case_analysis 1 [get_ports test_mode]

# Shift mode: every scan flip-flop takes its scan input and every clock gate
# is open.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Environment
# ------------------------------------------------------------------------------

source constraints/environment.sdc
source constraints/ports.sdc
source /opt/signoff/sdc.tcl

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
# Functional pins
# ------------------------------------------------------------------------------

# The tester drives and reads every pin in shift mode. Each interface is held
# to the clock of the scan group that holds its registers.
set_port_budget [at_mean_arrival shift_clk0] 2000 $pixel_inputs  $pixel_outputs
set_port_budget [at_mean_arrival shift_clk0] 2000 $record_inputs $record_outputs
set_port_budget [at_mean_arrival shift_clk2] 2000 $result_inputs $result_outputs
set_port_budget [at_mean_arrival shift_clk3] 2000 $lite_inputs   $lite_outputs

# ------------------------------------------------------------------------------
# Test access port
# ------------------------------------------------------------------------------

set_port_budget [at_mean_arrival tck] 2000 $jtag_inputs $jtag_outputs

# TAP transfers to and from the core pass through two-flop synchronizers. The
# setup path is bounded and hold is left to the synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks shift_clk2]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks shift_clk2] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks shift_clk2]
set_false_path -hold -from [get_clocks shift_clk2] -to [get_clocks tck]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# rst_n and lite_rst_n are asynchronous and enter two-flop synchronizers.
# They are bounded instead of timed to a clock.
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
