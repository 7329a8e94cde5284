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

# Main grid. M8 (horizontal) and M9 (vertical) run as VDD and VSS pairs at a
# pitch of 6.25 um, which divides the 50 um bump pitch, so that a pair is
# centred on every bump row and column and each bump stands over a strap of
# its own net. Within a pair the VDD strap lies on the low side. The straps
# are 1.92 um wide, under the 2 um that the rules allow, and 1.2 um apart,
# over the 1 um that wide metal needs. The single pair under each bump column
# of the first grid gave a static drop of 2.66% (VDD) and 4.22% (VSS) at the
# workload (run 10): current from a bump spread only along one strap before
# it reached M8.
set block   [ord::get_db_block]
set dbu     [expr {double([$block getDbUnitsPerMicron])}]
set core    [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]

set strap_width 1.92
set pair_pitch  6.25
set half_pair   1.56
set bump_offset 25.0

# Centre line of the first VDD strap at or past the core's low edge, counted
# back from the first bump row or column
proc first_strap {edge bump_offset half_pair pair_pitch strap_width} {
  set centre [expr {$bump_offset - $half_pair}]
  while {$centre - $pair_pitch - $strap_width / 2.0 >= $edge} {
    set centre [expr {$centre - $pair_pitch}]
  }
  return $centre
}

foreach {layer edge} [list M8 $core_y0 M9 $core_x0] {
  set first [first_strap $edge $bump_offset $half_pair $pair_pitch $strap_width]
  add_pdn_stripe -grid core -layer $layer -width $strap_width \
      -spacing [expr {2 * $half_pair - $strap_width}] -pitch $pair_pitch \
      -offset [expr {$first - $edge}] -starts_with POWER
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
# The core's M5 straps cross a narrow macro only once or twice a net, and the
# record-queue macros then read the worst drop. Over the macros M5 runs at a
# quarter of the core's pitch and joins M8 directly.
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
