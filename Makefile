# ==============================================================================
# Makefile    Pontoon-CIE synthesis, layout and checks
# ==============================================================================

DESIGN_NAME   := pontoon_cie
LANES         ?= 2
THREADS       ?= 8

BUILD         := build/flow
RTL_FILE_LIST ?= rtl/files.f
RTL_SOURCES    = $(shell sed -e 's/\#.*//' $(RTL_FILE_LIST) 2>/dev/null)

SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v
SYNTH_SDC     := constraints/flow.sdc

# DFFHQx4 has no scan twin, and the scan and clock gate cells are placed by
# the flow and the RTL alone.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

.PHONY: all synth floorplan place cts ci-flow check-flow check-floorplan check-floorplan-bad \
        check-flow-bad equiv early timing picture clean-flow
all: place

# ------------------------------------------------------------------------------
# Layout flow
# ------------------------------------------------------------------------------

ORFS_WORK := $(CURDIR)/$(BUILD)/orfs
RESULTS   := $(ORFS_WORK)/results/asap7/$(DESIGN_NAME)/base

include tools/flow.mk
include tools/sim.mk
include tb/bench.mk
include scripts/checks.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) PROJECT_DIR=$(CURDIR) \
       NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE_CELLS)" $(ORFS_TOOL)

# Kit views as the flow resolves them, for the steps outside it
KIT_VARIABLES = PLATFORM_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES
$(BUILD)/kit.mk: flow/config.mk
	@mkdir -p $(BUILD)
	@for name in $(KIT_VARIABLES); do \
	  $(ORFS) print-$$name | sed -n "s/^$$name: /KIT_$$name = /p"; \
	done > $@.$$$$ && mv $@.$$$$ $@
-include $(BUILD)/kit.mk

KIT_VIEWS = PLATFORM_DIR="$(KIT_PLATFORM_DIR)" TECH_LEF="$(KIT_TECH_LEF)" \
            SC_LEF="$(KIT_SC_LEF) $(KIT_ADDITIONAL_LEFS)" ADDITIONAL_LEFS="" \
            LIB_FILES="$(KIT_SLOW_LIB_FILES)"

SDC_FILES       := $(wildcard constraints/*.sdc)
FLOORPLAN_HOOKS := flow/config.mk flow/outline.tcl flow/floorplan.tcl flow/scan.tcl \
                   flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_HOOKS     := flow/scan_stitch.tcl flow/pins.tcl
CTS_HOOKS       := flow/cts.tcl flow/post_cts.tcl

synth: $(SYNTH_NETLIST)

# Synthesis settings that live outside its sources, rewritten only on change
$(SYNTH_DIR)/settings.txt: FORCE
	@mkdir -p $(SYNTH_DIR)
	@echo LANES=$(LANES) $(KIT_SLOW_LIB_FILES) $(KIT_SC_LEF) $(KIT_ADDITIONAL_LEFS) $(DONT_USE_CELLS) \
	    | cmp -s - $@ || echo LANES=$(LANES) $(KIT_SLOW_LIB_FILES) $(KIT_SC_LEF) $(KIT_ADDITIONAL_LEFS) \
	    $(DONT_USE_CELLS) > $@

floorplan: $(RESULTS)/2_floorplan.def
$(RESULTS)/2_floorplan.odb: $(SYNTH_NETLIST) $(SDC_FILES) $(FLOORPLAN_HOOKS)
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SYNTH_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

place: $(RESULTS)/3_place.def
$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(PLACE_HOOKS)
	$(ORFS) do-place

cts: $(RESULTS)/4_cts.def
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(CTS_HOOKS)
	$(ORFS) do-cts

$(RESULTS)/%.def: $(RESULTS)/%.odb
	DB_FILE=$< DEF_FILE=$@ $(PNR_RUN) flow/save_def.tcl > $(@:.def=.def.log)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Misses of the project's own checks that may land stand in the pending list.
PENDING_FILE ?= signoff/pending

ci-flow: check-flow check-floorplan equiv early

check-flow: $(RESULTS)/3_place.odb
	$(KIT_VIEWS) DB_FILE=$< SDC_FILE=constraints/flow.sdc $(PNR_RUN) flow/check.tcl

check-floorplan: $(RESULTS)/3_place.def
	$(KIT_VIEWS) DEF_FILE=$< FLOW_CONFIG=flow/config.mk PENDING_FILE=$(PENDING_FILE) \
	    $(PNR_RUN) scripts/check_floorplan.tcl

# Both checks must reject the bad case by their rules, not by a crash.
BAD_CASE = DEF_FILE=tests/cases/floorplan_bad.def FLOW_CONFIG=tests/cases/floorplan_bad.mk

check-floorplan-bad:
	$(KIT_VIEWS) $(BAD_CASE) $(PNR_RUN) scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_bad.txt; \
	status=$$?; cat $(BUILD)/check_floorplan_bad.txt; \
	test $$status -eq 1 && grep -q "^[1-9][0-9]* rules failed" $(BUILD)/check_floorplan_bad.txt

check-flow-bad:
	$(KIT_VIEWS) $(BAD_CASE) SDC_FILE=constraints/flow.sdc $(PNR_RUN) flow/check.tcl > $(BUILD)/check_flow_bad.txt; \
	status=$$?; cat $(BUILD)/check_flow_bad.txt; \
	test $$status -eq 1 && grep -q "^[1-9][0-9]* rules failed" $(BUILD)/check_flow_bad.txt

early: $(RESULTS)/3_place.def
	signoff run signoff/$(DESIGN_NAME).toml --early $(patsubst $(CURDIR)/%,%,$<)

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

timing: $(RESULTS)/3_place.odb
	for mode in func shift capture flow; do \
	  $(KIT_VIEWS) DB_FILE=$< SDC_FILE=constraints/$$mode.sdc \
	    $(PNR_RUN) flow/report_timing.tcl > $(BUILD)/timing_$$mode.txt || exit 1; \
	  grep "setup WNS" $(BUILD)/timing_$$mode.txt; \
	done

picture: $(BUILD)/place.png
$(BUILD)/place.png: $(RESULTS)/3_place.def scripts/picture.tcl
	$(KIT_VIEWS) DEF_FILE=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit scripts/picture.tcl > $(BUILD)/picture.log 2>&1

clean-flow:
	rm -rf $(BUILD)

.PHONY: FORCE
FORCE:
