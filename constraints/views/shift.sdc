# ==============================================================================
# shift.sdc    Scan shift mode for the hand-off views
# ==============================================================================

# The top drives and loads the block's ports itself, and a timing model would
# count a driving cell into every arc. The mode's constraints are therefore
# read with set_driving_cell and set_load skipped.
foreach command {set_driving_cell set_load} {
  rename $command mode_$command
  proc $command {args} {}
}

source constraints/shift.sdc

foreach command {set_driving_cell set_load} {
  rename $command {}
  rename mode_$command $command
}
