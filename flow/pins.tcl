# ==============================================================================
# pins.tcl    Pin sides, spans and bus order
# ==============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set width  [expr {[[$block getDieArea] dx] / double($dbu)}]
set height [expr {[[$block getDieArea] dy] / double($dbu)}]

# Ports of a pattern in bus order, lowest bit first
proc bus_pins {args} {
  set names {}
  foreach pattern $args {
    set found [lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
    lappend names {*}$found
  }
  return $names
}

proc span {edge from to length} {
  format "%s:%.2f-%.2f" $edge [expr {$from * $length}] [expr {$to * $length}]
}

# ------------------------------------------------------------------------------
# West edge
# ------------------------------------------------------------------------------

set_io_pin_constraint -region [span left 0.34 0.66 $height] -group -order -pin_names \
    [bus_pins s_axis_pix_tdata* s_axis_pix_tvalid s_axis_pix_tready s_axis_pix_tlast s_axis_pix_tuser]

# ------------------------------------------------------------------------------
# South edge
# ------------------------------------------------------------------------------

set_io_pin_constraint -region [span bottom 0.47 0.70 $width] -group -order -pin_names \
    [bus_pins s_axis_rec_tdata* s_axis_rec_tvalid s_axis_rec_tready s_axis_rec_tlast]
set_io_pin_constraint -region [span bottom 0.72 0.98 $width] -group -order -pin_names \
    [bus_pins m_axis_res_tdata* m_axis_res_tvalid m_axis_res_tready m_axis_res_tlast]

# ------------------------------------------------------------------------------
# North edge
# ------------------------------------------------------------------------------

set_io_pin_constraint -region [span top 0.48 0.52 $width] -group -order -pin_names {clk rst_n}
set_io_pin_constraint -region [span top 0.52 0.80 $width] -group -order -pin_names \
    [bus_pins lite_clk lite_rst_n s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r* irq]
set_io_pin_constraint -region [span top 0.80 0.98 $width] -group -order -pin_names \
    [bus_pins test_clk test_mode scan_en scan_in* scan_out* jtag_*]
