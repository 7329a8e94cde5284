# ==============================================================================
# integration.mk    Pin map and clock latency for chip integration
# ==============================================================================

.PHONY: pin-table clock-latency

INTEGRATION          := build/integration
INTEGRATION_DEF      ?= $(RESULTS)/6_final.def
INTEGRATION_LAYOUT   ?= $(RESULTS)/6_final.odb
INTEGRATION_SPEF_DIR ?= $(BUILD)/signoff/parasitics

# ------------------------------------------------------------------------------
# Pin map
# ------------------------------------------------------------------------------

pin-table:
	mkdir -p $(INTEGRATION)
	tclsh scripts/pin_table.tcl $(INTEGRATION_DEF) > $(INTEGRATION)/pins.rst
	cat $(INTEGRATION)/pins.rst

# ------------------------------------------------------------------------------
# Clock latency
# ------------------------------------------------------------------------------

# One session for each corner and mode, on the sign-off run's SPEF of that
# corner, so that no corner's latency leaks into another's.
LATENCY_MODES := func shift capture

clock-latency:
	mkdir -p $(INTEGRATION)/latency
	@status=0; \
	$(foreach corner,SS FF,$(foreach mode,$(LATENCY_MODES), \
	  $(KIT_VIEWS) LIB_FILES="$(LIB_FILES_$(corner))" CORNER=$(corner) MODE=$(mode) \
	      SDC_FILE=constraints/$(mode).sdc LAYOUT_FILE=$(INTEGRATION_LAYOUT) \
	      SPEF_FILE=$(INTEGRATION_SPEF_DIR)/$(corner).spef \
	      $(PNR_RUN) scripts/clock_latency.tcl > $(INTEGRATION)/latency/$(corner)_$(mode).log 2>&1 || status=1; \
	  grep -q "registers reported" $(INTEGRATION)/latency/$(corner)_$(mode).log || status=1;)) \
	grep -h -E "^(func|shift|capture) " $(INTEGRATION)/latency/*_*.log > $(INTEGRATION)/latency/table.txt; \
	cat $(INTEGRATION)/latency/table.txt; exit $$status
