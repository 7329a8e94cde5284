# ==============================================================================
# config_1100.mk    Layout flow settings of the 1.1 GHz speed grade
# ==============================================================================

# The 1.1 GHz grade is laid out from the settings of the 1.0 GHz grade, with
# the same outline, regions, macro places and pins. Only the settings below
# differ, each with its reason.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The pin placer would place the pins within their spans by this layout's
# cells. The grade takes release 1.1's pins from the committed abstract.
export PRE_IO_PLACEMENT_TCL = $(DESIGN_DIR)/pins_release.tcl
