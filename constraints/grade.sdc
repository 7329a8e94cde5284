# ==============================================================================
# grade.sdc    Core clock period of the speed grade
# ==============================================================================

# The block has two speed grades, which differ in the core clock alone
# (Pontoon-CIE cluster intensity extractor, section 13.1): 1,000 ps and 909
# ps. The grade's configuration sets CORE_PERIOD_PS, in ps, for every tool
# that reads these constraints: the make variable of the same name for
# synthesis, layout and the own checks, and each mode's vars for sign-off.
# Without it the constraints stop, so that no grade is timed at the other's
# clock.
if {![info exists ::env(CORE_PERIOD_PS)]} {
  error "CORE_PERIOD_PS is not set: the speed grade's core clock period in ps (1000 or 909)"
}
set core_period $::env(CORE_PERIOD_PS)
if {![string is double -strict $core_period] || $core_period <= 0} {
  error "CORE_PERIOD_PS is not a period in ps: $core_period"
}

# lite_clk is divided by two from the core clock and rises with every other
# core clock edge.
set lite_period [expr {2 * $core_period}]

# Every crossing bound of every mode (set_max_delay) is one core period. The
# BIST status bits are held to half of one in the modes where the BIST runs
# (func.sdc, flow.sdc).
set crossing_bound $core_period
set status_bound   [expr {$core_period / 2.0}]
