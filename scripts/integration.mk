# ==============================================================================
# integration.mk    Pin map and clock latency for chip integration
# ==============================================================================

.PHONY: pin-table

INTEGRATION          := build/integration
INTEGRATION_DEF      ?= $(RESULTS)/6_final.def

# ------------------------------------------------------------------------------
# Pin map
# ------------------------------------------------------------------------------

pin-table:
	mkdir -p $(INTEGRATION)
	tclsh scripts/pin_table.tcl $(INTEGRATION_DEF) > $(INTEGRATION)/pins.rst
	cat $(INTEGRATION)/pins.rst
