# ==============================================================================
# ports.sdc    Port groups by interface and the budget procedure
# ==============================================================================

# ------------------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------------------

set pixel_inputs   [get_ports {s_axis_pix_tdata[*] s_axis_pix_tvalid s_axis_pix_tlast s_axis_pix_tuser}]
set pixel_outputs  [get_ports s_axis_pix_tready]

set record_inputs  [get_ports {s_axis_rec_tdata[*] s_axis_rec_tvalid s_axis_rec_tlast}]
set record_outputs [get_ports s_axis_rec_tready]

set result_inputs  [get_ports m_axis_res_tready]
set result_outputs [get_ports {m_axis_res_tdata[*] m_axis_res_tvalid m_axis_res_tlast}]

set lite_inputs    [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
                               s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set lite_outputs   [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid
                               s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]

set jtag_inputs    [get_ports {jtag_tms jtag_tdi jtag_trst_n}]
set jtag_outputs   [get_ports jtag_tdo]

set reset_inputs   [get_ports {rst_n lite_rst_n}]

# ------------------------------------------------------------------------------
# Budget procedure
# ------------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers. The outside may
# use none of the period at the fast end.
proc set_port_budget {reference budget inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay  {*}$reference -max $budget $inputs
    set_input_delay  {*}$reference -min 0       $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $budget $outputs
    set_output_delay {*}$reference -min 0       $outputs
  }
}
