# =============================================================================
# files.f    RTL source list in compile order
# =============================================================================

# Wrappers
rtl/cie_clock_gate.sv
rtl/cie_clock_mux.sv
rtl/cie_sync.sv
rtl/cie_reset_sync.sv
rtl/cie_reset_stage.sv
rtl/cie_bank_ram.sv
rtl/cie_queue_ram.sv

# Clocks, registers and test
rtl/cie_clock_unit.sv
rtl/cie_lite_regs.sv
rtl/cie_core_status.sv
rtl/cie_mbist.sv
rtl/cie_tap.sv

# Front end
rtl/cie_pixel_writer.sv
rtl/cie_row_buffer.sv
rtl/cie_record_input.sv
rtl/cie_record_queue.sv
rtl/cie_registration.sv
rtl/cie_issue.sv

# Back end
rtl/cie_gather.sv
rtl/cie_crosstalk.sv
rtl/cie_phasing.sv
rtl/cie_base_call.sv
rtl/cie_result_output.sv

# Top level
rtl/pontoon_cie.sv
