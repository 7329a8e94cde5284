# ==============================================================================
# capture.sdc    Scan capture mode constraints
# ==============================================================================

# The speed grade gives the core period and the crossing bound.
source constraints/grade.sdc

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
# Scan enable
# ------------------------------------------------------------------------------

# scan_en is left free and timed at its scan-pin budget, where the other
# modes hold it by case analysis. That adds setup and hold checks at the scan
# enable of every scan flip-flop and at the test enable of every lane and
# row-buffer clock gate. With scan_en free the scan inputs are timed here as
# well, from each flip-flop to the next in its chain and from scan_in, against
# the one capture pulse.
set_port_budget $capture_reference 2000 [get_ports scan_en] {}

# Four gates of the clock unit form the enables of the test clock gates of
# groups 1 to 3 from scan_en, and test_clk clocks those gates directly. The
# tester changes scan_en only while test_clk is stopped, and restarts it no
# sooner than four test-clock periods after the last pulse, which is the next
# capture pulse. Setup is taken there and hold at the last pulse. The
# testbench asserts the rule in its test-mode runs.
set test_gate_enables [get_pins {u_clocks.u_test_gate1.u_icg/ENA
                                 u_clocks.u_test_gate2.u_icg/ENA
                                 u_clocks.u_test_gate3.u_icg/ENA}]
set_multicycle_path -setup 4 -end -from [get_ports scan_en] -to $test_gate_enables
set_multicycle_path -hold  3 -end -from [get_ports scan_en] -to $test_gate_enables

# ------------------------------------------------------------------------------
# Test access port
# ------------------------------------------------------------------------------

set_port_budget [at_mean_arrival tck] 2000 $jtag_inputs $jtag_outputs

# TAP transfers to and from the core pass through two-flop synchronizers. The
# setup path is bounded and hold is left to the synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks capture_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks capture_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks capture_clk]
set_false_path -hold -from [get_clocks capture_clk] -to [get_clocks tck]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# rst_n and lite_rst_n are asynchronous and enter two-flop synchronizers.
# They are bounded instead of timed to a clock.
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
