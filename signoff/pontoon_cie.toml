# ==============================================================================
# pontoon_cie.toml    Sign-off configuration of the implementation
# ==============================================================================

include = "signoff/pontoon_cie.limits.toml"
design  = "design.json"

# The chip divides lite_clk from the core clock, so the two keep one phase.
related_clocks = [["core_clk", "lite_clk"]]

# The flow's build folder; another may be given with -D build=FOLDER.
[vars]
build = "build/flow"

[files]
synth = "$build/synth/pontoon_cie.v"
def   = "$build/orfs/results/asap7/pontoon_cie/base/6_final.def"
gds   = "$build/orfs/results/asap7/pontoon_cie/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# Every mode reads the core period of the 1.0 GHz grade.

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The top places either grade from release 1.4's abstract, which stays
# committed as it is and must equal the one that make views writes from
# this layout. The timing models are this layout's.
[[rebuilt]]
committed = "views/*.lef"
built     = "$build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built     = "$build/views/*.lib"

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------------------
# Benches
# ------------------------------------------------------------------------------

# Run rows of the testbench carries the row numbers past 16,384, which takes
# 4.2 million clocks. That is about 20 s on the RTL but over 20 minutes a run
# on the final netlist, so it stands as a second bench, which the coverage and
# mutants checks run and the gate-level check does not.
[[extra_bench]]
top       = "pontoon_cie_tb"
files     = ["models/fakeram_256x64.sv", "models/fakeregfile_128x64.sv", "tb/cie_model_pkg.sv",
             "tb/cie_tb_pkg.sv", "tb/pontoon_cie_tb.sv"]
inc       = ["tb"]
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
reason = "the BIST request and its status cross between the TAP clock and the core through two-flop synchronizers; done changes at least one core clock apart from every fail bit, and each status bit's path to its synchronizer is held to half a core period, so a capture that sees done at 1 also sees the final fail bits"

[[crossing]]
scheme = "other"
from   = ["rst_n", "lite_rst_n"]
to     = ["u_pix.u_ready_stage.sync_meta", "u_recin.u_ready_stage.sync_meta", "u_out.u_valid_stage.sync_meta",
          "u_regs.u_aw_stage.sync_meta", "u_regs.u_w_stage.sync_meta", "u_regs.u_b_stage.sync_meta",
          "u_regs.u_ar_stage.sync_meta", "u_regs.u_r_stage.sync_meta"]
reason = "each stream's and AXI4-Lite channel's ready or valid registers take their reset pin through a first stage of their own, so that they are low from the third edge after the pin falls; the stage's only load is those registers' clear, which they resolve a full clock later as a synchronizer's second stage does, but the clear meets the registers' next-state logic in front of them, which the synchroniser scheme does not allow, so the structure is not checked here; in test mode test_mode holds the stage off"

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
registers = ["u_call.scaled_sum*", "u_call.scaled_carry*",
             "u_gather.product_sum*", "u_gather.product_carry*", "u_gather.sum_sum*", "u_gather.sum_carry*",
             "u_xtalk.product_sum*", "u_xtalk.product_carry*", "u_xtalk.sum_sum*", "u_xtalk.sum_carry*",
             "u_phase.term_sum*", "u_phase.term_carry*"]
reason    = "synthesis re-forms the carry-save rows that these units register between multiplier stages, so a row's sum and carry words differ bit by bit while their sum is the RTL's; the placed netlist is proved equal to the RTL by the project's equivalence check"
