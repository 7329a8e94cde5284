# ==============================================================================
# pontoon_cie_1100_metal.toml    Sign-off configuration of the 1.1 GHz metal fix
# ==============================================================================

# The shipping layout of the 1.1 GHz grade is the spare layout of release
# 1.3 with the counter-saturation interrupt joined from its spares by metal
# alone (make g1100-metal). It reads the doubly patched RTL, model and
# testbench that make metal-rtl copies into the grade's fix folder, and the
# grade's design description, which states its clocks.
include = "signoff/pontoon_cie_1100.limits.toml"
design  = "$build/metal/design.json"

# The chip divides lite_clk from the core clock, so the two keep one phase.
related_clocks = [["core_clk", "lite_clk"]]

# The grade's build folder; another may be given with -D build=FOLDER.
[vars]
build = "build/g1100"

# The equivalence check compares the fixed layout with the doubly patched
# RTL synthesized afresh by the grade's synthesis script and settings,
# following the record of how the synthesis that the grade's layout was
# built from made its operators and registers (make metal-synth). It
# pairs registers by name, so its copy of the netlist names the two new
# registers as the spare flip-flops that hold them (make metal-synth-named).
[files]
synth = "$build/metal/synth_named.v"
def   = "$build/metal/6_final.def"
gds   = "$build/metal/6_final.gds"

# ------------------------------------------------------------------------------
# Start database
# ------------------------------------------------------------------------------

# The grade's spare layout as make rebuilds it. Every cell stays where it
# is, fill included, so only metal and vias change. The two spare
# flip-flops that the fix uses join a lite leaf net of the clock tree.
[frozen]
start  = "$build/spare/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = ["spare_c15_r13_sdfh_2", "spare_c15_r13_sdfh_1"]
reason = "the fix's two spare flip-flops, the new IRQ_STATUS and IRQ_ENABLE bit 3 registers, take their clock from the lite leaf net of their scan chain neighbours"

# A metal-only fix adds, moves, sizes and removes no cell.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 150

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# Every mode reads the core period of the 1.1 GHz grade.

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "909" }

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]
vars = { CORE_PERIOD_PS = "909" }

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]
vars = { CORE_PERIOD_PS = "909" }

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Both grades share release 1.1's committed abstract, which must equal the
# one that make views writes from the fixed layout. The grade's timing
# models are committed in views/pontoon_cie_1100.
[[rebuilt]]
committed = "views/*.lef"
built     = "$build/views_metal/*.lef"

[[rebuilt]]
committed = "views/pontoon_cie_1100/*.lib"
built     = "$build/views_metal/*.lib"

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["$build/metal/src/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["$build/metal/src/models/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------------------
# Benches
# ------------------------------------------------------------------------------

# Run rows of the testbench carries the row numbers past 16,384, which takes
# 4.2 million clocks. That is about 20 s on the RTL but over 20 minutes a run
# on the final netlist, so it stands as a second bench, which the coverage and
# mutants checks run and the gate-level check does not.
[[extra_bench]]
top       = "pontoon_cie_tb"
files     = ["$build/metal/src/models/fakeram_256x64.sv", "$build/metal/src/models/fakeregfile_128x64.sv",
             "$build/metal/src/tb/cie_model_pkg.sv", "$build/metal/src/tb/cie_tb_pkg.sv",
             "$build/metal/src/tb/pontoon_cie_tb.sv"]
inc       = ["$build/metal/src/tb"]
timescale = "1ns/1ps"
plusargs  = ["+test=rows +seed=13"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first global placement"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The bumps stand on a 50 um grid from 25 um past the lower-left corner, VDD
# and VSS in a checkerboard. Each feeds its own net's M9 strap at the point
# nearest its centre. The points are those that flow/bump_sources.tcl finds
# on the final DEF of the 231.768 x 154.440 um outline, and make check-bumps
# holds them to the layout.
[power]
sources.VDD = [["M9", 24.350, 25.000], ["M9", 24.350, 125.000], ["M9", 74.350, 75.000],
               ["M9", 124.350, 25.000], ["M9", 124.350, 125.000], ["M9", 174.350, 75.000],
               ["M9", 224.350, 25.000], ["M9", 224.350, 125.000]]
sources.VSS = [["M9", 25.650, 75.000], ["M9", 75.650, 25.000], ["M9", 75.650, 125.000],
               ["M9", 125.650, 75.000], ["M9", 175.650, 25.000], ["M9", 175.650, 125.000],
               ["M9", 225.650, 75.000]]

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axis_rec_tdata[128]", "s_axis_rec_tdata[129]", "s_axis_rec_tdata[130]",
          "s_axis_rec_tdata[131]", "s_axis_rec_tdata[132]", "s_axis_rec_tdata[133]",
          "s_axis_rec_tdata[134]", "s_axis_rec_tdata[135]", "s_axis_rec_tdata[136]"]
reason = "record bits 136 to 128 are ignored by the interface; the result fields take their place"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are words, so the byte address bits select nothing"

[[allow]]
what   = "unread_input"
names  = ["s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]",
          "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]",
          "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[3]"]
reason = "the widest register field ends at bit 21, so the top byte lane writes nothing"

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register interface answers only OKAY and SLVERR"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.bist_request", "u_bist.done", "u_bist.fail", "u_bist.fail_mask"]
reason = "the BIST request and its status cross between the TAP clock and the core through two-flop synchronizers; the status is stable while done is 1"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_rst.u_sync.sync_meta"]
reason = "the core reset pin is asynchronous and enters its own synchronizer"

[[crossing]]
scheme = "reset"
from   = ["lite_rst_n"]
to     = ["u_lite_rst.u_sync.sync_meta"]
reason = "the register interface reset pin is asynchronous and enters its own synchronizer"

# ------------------------------------------------------------------------------
# Register matching
# ------------------------------------------------------------------------------

[[retimed]]
registers = ["u_regs.irq_status[3]", "u_regs.irq_enable[3]"]
reason    = "the two new registers of the counter-saturation fix are spare flip-flops, which keep the spares' names (spare_c15_r13_sdfh_2 and spare_c15_r13_sdfh_1), so the RTL check cannot pair them by name; the equivalence check pairs them through its netlist copy and proves them"

[[retimed]]
registers = ["u_call.scaled_sum*", "u_call.scaled_carry*", "u_gather.*", "u_xtalk.*", "u_phase.*"]
reason    = "synthesis re-forms the carry-save rows that these units register between multiplier stages, so a row's sum and carry words differ bit by bit while their sum is the RTL's; the placed netlist is proved equal to the RTL by the project's equivalence check"
