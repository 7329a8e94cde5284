# ==============================================================================
# tapcell.tcl    Row cutting, end caps and taps
# ==============================================================================

# Row pieces narrower than 14 um beside a macro would get no tap and are
# dropped. The bank pin channels then hold no cells.
tapcell -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master  $::env(TAP_CELL_NAME) \
    -halo_width_x 2 -halo_width_y 2 \
    -row_min_width 14
