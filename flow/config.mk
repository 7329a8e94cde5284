# ==============================================================================
# config.mk    Layout flow settings for pontoon_cie on ASAP7
# ==============================================================================

export DESIGN_NAME     = pontoon_cie
export DESIGN_NICKNAME = pontoon_cie
export PLATFORM        = asap7

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

export SDC_FILE        = $(PROJECT_DIR)/constraints/flow.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# The record queue macro ships without a layout.
export GDS_ALLOW_EMPTY = fake.*

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

# LVT comes first, so flip-flops, clock buffers and taps are LVT.
export ASAP7_USE_VT    = LVT RVT SLVT

export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The outline followed the synthesized area until RTL freeze. OUTLINE_UM, the
# width and height in um, now fixes it at what the frozen RTL gives at 53%
# (specification, section 8.1). A fixed height must hold 4 rows modulo 8 in
# the core, as outline.tcl explains.
export OUTLINE_UM          = 231.768 154.440
export PRE_FLOORPLAN_TCL   = $(DESIGN_DIR)/outline.tcl
export POST_FLOORPLAN_TCL  = $(DESIGN_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export TAPCELL_TCL         = $(DESIGN_DIR)/tapcell.tcl
export PDN_TCL             = $(DESIGN_DIR)/pdn.tcl

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(DESIGN_DIR)/pins_release.tcl

# The spare clusters go in after the resizer and before legalization. Their
# grid is chosen from the registers' global places, and the placement repair
# then never sees them.
export PRE_DETAIL_PLACE_TCL          = $(DESIGN_DIR)/spares.tcl

export PLACE_DENSITY       = 0.65

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

export PRE_CTS_TCL            = $(DESIGN_DIR)/cts.tcl
export POST_CTS_TCL           = $(DESIGN_DIR)/post_cts.tcl

# Repair waits for the tree and the constraints read against it.
export SKIP_CTS_REPAIR_TIMING = 1
export LAYOUT_SDC_FILE        = $(PROJECT_DIR)/constraints/flow.sdc

export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L

# Hold is repaired 15 ps past zero. Sign-off read 4 ps less than a 10 ps
# repair margin left (run 12), and a top that times the block flat reads its
# hold 4 to 6 ps worse again.
export SETUP_SLACK_MARGIN     = 0
export HOLD_SLACK_MARGIN      = 15

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(DESIGN_DIR)/global_route.tcl

# ------------------------------------------------------------------------------
# Final report
# ------------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL   = $(DESIGN_DIR)/final.tcl
export POST_FINAL_REPORT_TCL  = $(DESIGN_DIR)/post_final.tcl
