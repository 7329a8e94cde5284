# ==============================================================================
# pdn.tcl    Power grid from cell rails to the bump straps
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Cell rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Vertical straps that join the rails and the macros' M4 pins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# Main grid. M8 runs across the core, and M9 runs as a VDD and VSS pair under
# each bump column. Bump columns stand every 50 um from 25 um past the
# lower-left corner. A pair that would leave the core moves in to fit.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 1.0

# Each pair is its own stripe set, with a pitch wider than the core, so that
# a pair can move in at the east edge without shifting the others. The
# offset places the first strap's centre line.
set m9_width  1.6
set half_pair 1.6
set block     [ord::get_db_block]
set dbu       [expr {double([$block getDbUnitsPerMicron])}]
set core_x0   [expr {[[$block getCoreArea] xMin] / $dbu}]
set core_x1   [expr {[[$block getCoreArea] xMax] / $dbu}]
for {set column 25.0} {$column < [[$block getDieArea] xMax] / $dbu} {set column [expr {$column + 50.0}]} {
  set centre [expr {min($column, $core_x1 - $half_pair - $m9_width)}]
  add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {2 * $half_pair - $m9_width}] \
      -pitch 1000.0 -offset [expr {$centre - $half_pair - $core_x0}] -starts_with POWER
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Default via arrays on the upper cut layers break the kit's cut spacing. The
# cuts there get an explicit pitch. The stack from M5 to M8 leaves pads on M6
# and M7 as tall as the M8 strap, over the 640 nm that the rules allow on
# those layers, so it keeps to seven rows of cuts.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------

define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0} \
    -orient {R0 R180 MX MY}
add_pdn_connect -grid macros -layers {M4 M5}
