# ==============================================================================
# synth.sdc    Synthesis constraints on the functional clocks
# ==============================================================================

# The speed grade gives the core period and the crossing bound.
source constraints/grade.sdc

# Synthesis builds no scan, so it times the functional clocks alone. The
# group clocks of the test modes reach the same registers through the clock
# multiplexers, and layout and sign-off time them in shift and capture mode.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name lite_clk -period $lite_period -waveform [list 0 $core_period] [get_ports lite_clk]
create_clock -name tck      -period 20000 [get_ports jtag_tck]

# The test clock drives the shift ring and, through the group clock
# multiplexers, every register. It is timed here as one clock without the
# staggered group clocks, and apart from the functional clocks.
create_clock -name test_clk -period 1250 [get_ports test_clk]

# Port budgets count from the mean clock arrival at the registers. Synthesis
# reads a port delay on a real clock from the clock's source, a tree ahead of
# the registers, so the budgets stand on virtual clocks of the same waveforms.
create_clock -name core_ports -period $core_period
create_clock -name lite_ports -period $lite_period -waveform [list 0 $core_period]

set_clock_uncertainty -setup 30  [get_clocks {core_clk lite_clk core_ports lite_ports}]
set_clock_uncertainty -setup 100 [get_clocks {test_clk tck}]
set_clock_uncertainty -hold  10  [all_clocks]

set_clock_groups -logically_exclusive \
    -group [get_clocks {core_clk lite_clk core_ports lite_ports}] \
    -group [get_clocks test_clk]

# ------------------------------------------------------------------------------
# Environment
# ------------------------------------------------------------------------------

source constraints/environment.sdc
source constraints/ports.sdc

# ------------------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------------------

set_port_budget {-clock core_ports} 500  $pixel_inputs  $pixel_outputs
set_port_budget {-clock core_ports} 450  $record_inputs $record_outputs
set_port_budget {-clock core_ports} 400  $result_inputs $result_outputs
set_port_budget {-clock lite_ports} 800  $lite_inputs   $lite_outputs
set_port_budget {-clock tck}        2000 $jtag_inputs   $jtag_outputs

# TAP transfers to and from the core pass through two-flop synchronizers.
# Layout and sign-off bound them to one core period. Synthesis leaves them untimed,
# because it reads that bound as due shortly after launch.
set_false_path -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -from [get_clocks tck] -to [get_clocks core_clk]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# rst_n and lite_rst_n are asynchronous and enter two-flop synchronizers.
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
