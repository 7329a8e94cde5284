# ==============================================================================
# func.sdc    Functional mode constraints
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

create_clock -name tck -period 20000 [get_ports jtag_tck]

set_clock_uncertainty -setup 30  [get_clocks {core_clk lite_clk}]
set_clock_uncertainty -setup 100 [get_clocks tck]
set_clock_uncertainty -hold  10  [get_clocks {core_clk lite_clk tck}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode selects clk and lite_clk at every group clock multiplexer.
set_case_analysis 0 [get_ports test_mode]

# Scan is off and the clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# test_clk runs in the test modes alone and is held low here, which keeps the
# shift ring and the test clock gates still.
set_case_analysis 0 [get_ports test_clk]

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
# Test access port
# ------------------------------------------------------------------------------

set_port_budget [at_mean_arrival tck] 2000 $jtag_inputs $jtag_outputs

# TAP transfers to and from the core pass through two-flop synchronizers. The
# setup path is bounded and hold is left to the synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]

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

# ------------------------------------------------------------------------------
# Scan pins
# ------------------------------------------------------------------------------

# scan_in reaches only scan inputs, which scan_en = 0 deselects. Its value is
# of no account in functional mode, and it is held as a constant.
set_case_analysis 0 [get_ports {scan_in[*]}]

# scan_out follows the last flip-flop of each chain, which the tester reads in
# the test modes alone. The path is bounded and carries no hold check.
set_max_delay $crossing_bound -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
