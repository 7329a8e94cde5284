# ==============================================================================
# capture.sdc    Scan capture mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name test_clk -period 1250 [get_ports test_clk]

# In capture every group clock gate passes the test-clock pulse of ring state
# 0. All four groups share one clock of one pulse in four.
create_generated_clock -name capture_clk -source [get_ports test_clk] -edges {1 2 9} \
    [get_pins {u_clocks.u_test_gate0.u_icg/GCLK
               u_clocks.u_test_gate1.u_icg/GCLK
               u_clocks.u_test_gate2.u_icg/GCLK
               u_clocks.u_test_gate3.u_icg/GCLK}]

create_clock -name tck -period 20000 [get_ports jtag_tck]

set test_clocks [get_clocks {test_clk capture_clk tck}]
set_clock_uncertainty -setup 100 $test_clocks
set_clock_uncertainty -hold  10  $test_clocks

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Test mode selects each group's test clock at the group clock multiplexers.
set_case_analysis 1 [get_ports test_mode]

# Capture mode: every scan flip-flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Environment
# ------------------------------------------------------------------------------

source constraints/environment.sdc
source constraints/ports.sdc
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Functional and scan pins
# ------------------------------------------------------------------------------

# The tester drives and reads every pin in capture mode, against the one
# capture pulse.
set capture_reference [at_mean_arrival capture_clk]

set_port_budget $capture_reference 2000 $pixel_inputs  $pixel_outputs
set_port_budget $capture_reference 2000 $record_inputs $record_outputs
set_port_budget $capture_reference 2000 $result_inputs $result_outputs
set_port_budget $capture_reference 2000 $lite_inputs   $lite_outputs
set_port_budget $capture_reference 2000 [get_ports {scan_in[*]}] [get_ports {scan_out[*]}]

# ------------------------------------------------------------------------------
# Test access port
# ------------------------------------------------------------------------------

set_port_budget [at_mean_arrival tck] 2000 $jtag_inputs $jtag_outputs

# TAP transfers to and from the core pass through two-flop synchronizers. The
# setup path is bounded and hold is left to the synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks capture_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks capture_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks capture_clk]
set_false_path -hold -from [get_clocks capture_clk] -to [get_clocks tck]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# rst_n and lite_rst_n are asynchronous and enter two-flop synchronizers.
# They are bounded instead of timed to a clock.
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
