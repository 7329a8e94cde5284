# ==============================================================================
# environment.sdc    Port drive, port load and derates for every mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical Liberty view only and carry twice the derate
# of the standard cells.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late  1.10 $sram_cells
