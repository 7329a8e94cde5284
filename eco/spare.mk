# ==============================================================================
# spare.mk    Spare cells of release 1.3, as a placement ECO on each grade
# ==============================================================================

.PHONY: spare spare-pictures check-spares check-spares-bad check-spare-chains check-spare-chains-bad \
        signoff-spare spare-placed

# The 1.0 GHz grade's start is release 1.1's ECO layout, and the 1.1 GHz
# grade's is its own final layout, when its targets run with the grade's
# settings (flow/grade.mk). The start folder is only read.
ifeq ($(SIGNOFF_NAME),$(DESIGN_NAME))
SPARE_START  ?= $(ECO_DIR)
else
SPARE_START  ?= $(RESULTS)
endif
SPARE_DIR    ?= $(BUILD)/spare
SPARE_CONFIG  = signoff/$(SIGNOFF_NAME)_spare.toml
SPARE_VIEWS   = $(BUILD)/views_spare

# The synthesized netlist and design description that the configuration
# reads: those of the patched copy for the 1.0 GHz grade, the grade's own
# for the 1.1 GHz grade
ifeq ($(SIGNOFF_NAME),$(DESIGN_NAME))
SPARE_SOURCES ?= $(ECO_SYNTH_NETLIST) $(ECO_SRC)/design.json
else
SPARE_SOURCES ?= $(SYNTH_NETLIST) $(BUILD)/design.json
endif

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

spare: $(SPARE_DIR)/6_final.gds
	@grep -E "^(Clusters placed|Worst distance|Cells (added|moved)|Nets rerouted|Route DRC)" $(SPARE_DIR)/spare_report.txt

$(SPARE_DIR)/6_final.odb: $(SPARE_START)/6_final.odb $(SPARE_START)/6_final.sdc eco/spare_cells.tcl
	@mkdir -p $(SPARE_DIR)
	@start=$$($(ECO_CLOCK)); \
	SLOW_LIB_FILES="$(KIT_SLOW_LIB_FILES)" FAST_LIB_FILES="$(KIT_FAST_LIB_FILES)" PLATFORM_DIR=$(KIT_PLATFORM_DIR) \
	START_DB=$(SPARE_START)/6_final.odb SPARE_DIR=$(SPARE_DIR) SPARE_ROUTE=1 THREADS=$(THREADS) \
	    $(PNR_RUN) eco/spare_cells.tcl > $(SPARE_DIR)/spare.log 2>&1 || \
	    { grep -E "SPARE ECO FAILED|rror" $(SPARE_DIR)/spare.log; exit 1; }; \
	echo "step spare layout script $$($(ECO_SINCE)) s"
	@grep -E "^(grid:|added |cells moved|route DRC:|rerouted |worst )" $(SPARE_DIR)/spare.log
	cp $(SPARE_START)/6_final.sdc $(SPARE_START)/scan_chains.txt $(SPARE_DIR)/

$(SPARE_DIR)/6_final.def $(SPARE_DIR)/6_final.v $(SPARE_DIR)/6_final_physical.v $(SPARE_DIR)/spare_report.txt: \
    $(SPARE_DIR)/6_final.odb ;

# The flow's own merge step streams the DEF and merges the cells' and
# macros' GDS, with the spare folder as its results folder.
SPARE_FLOW_DIRS = RESULTS_DIR=$(abspath $(SPARE_DIR)) OBJECTS_DIR=$(abspath $(SPARE_DIR))/objects \
                  LOG_DIR=$(abspath $(SPARE_DIR))/logs REPORTS_DIR=$(abspath $(SPARE_DIR))/reports

$(SPARE_DIR)/6_final.gds: $(SPARE_DIR)/6_final.def
	@mkdir -p $(SPARE_DIR)/logs $(SPARE_DIR)/reports
	@start=$$($(ECO_CLOCK)); \
	$(ORFS) $(SPARE_FLOW_DIRS) do-gds > $(SPARE_DIR)/gds.log 2>&1 || { tail $(SPARE_DIR)/gds.log; exit 1; }; \
	echo "step gds $$($(ECO_SINCE)) s"
	@grep -iE "warn|error" $(SPARE_DIR)/gds.log | grep -v "^\[INFO" | head -5 || true

# The spare map: the whole die, cells only, with the spares in one colour.
# The picture with highlights is written only for a window given, so the
# window is the outline.
SPARE_HIDDEN = M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9
SPARE_AREA   = 0 0 231.768 154.440

spare-pictures: $(SPARE_DIR)/spare_map.png
$(SPARE_DIR)/spare_map.png: $(SPARE_DIR)/6_final.def scripts/picture.tcl
	$(KIT_VIEWS) DEF_FILE=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=0.2 IMAGE_AREA="$(SPARE_AREA)" IMAGE_HIGHLIGHT="0=spare_*" \
	    HIDE_LAYERS="$(SPARE_HIDDEN)" QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_init -exit scripts/picture.tcl > $(@:.png=.log) 2>&1

# ------------------------------------------------------------------------------
# Spare check
# ------------------------------------------------------------------------------

# The floorplan check with its spare rules, on the spare layout. It reads
# the database, since only the database carries dont_touch; a DEF may be
# given as SPARE_CHECK_LAYOUT.
SPARE_CHECK_LAYOUT ?= $(SPARE_DIR)/6_final.odb
SPARE_CHECK_RUN     = $(KIT_VIEWS) FLOW_CONFIG=flow/config.mk SPARE_CHECK=1 FLOORPLAN_STAGE=final

check-spares: $(SPARE_CHECK_LAYOUT)
	$(SPARE_CHECK_RUN) LAYOUT_FILE=$< PENDING_FILE=$(PENDING_FILE) $(PNR_RUN) scripts/check_floorplan.tcl

# CI has only the placed layout, so the bad cases start from spares added
# to it without routing.
SPARE_PLACED_DIR = $(BUILD)/spare_placed
SPARE_BAD_DIR    = $(SPARE_PLACED_DIR)/bad

spare-placed: $(SPARE_PLACED_DIR)/6_final.odb

$(SPARE_PLACED_DIR)/6_final.odb: $(RESULTS)/3_place.odb eco/spare_cells.tcl
	@mkdir -p $(SPARE_PLACED_DIR)
	START_DB=$< SPARE_DIR=$(SPARE_PLACED_DIR) SPARE_ROUTE=0 THREADS=$(THREADS) \
	    $(PNR_RUN) eco/spare_cells.tcl > $(SPARE_PLACED_DIR)/spare.log 2>&1 || \
	    { grep -E "SPARE ECO FAILED|rror" $(SPARE_PLACED_DIR)/spare.log; exit 1; }
	@grep -E "^(grid:|added |worst )" $(SPARE_PLACED_DIR)/spare.log

$(SPARE_PLACED_DIR)/6_final.def: $(SPARE_PLACED_DIR)/6_final.odb ;

# The placed spare layout must pass as a DEF and as a database. One bad
# copy lacks spare_c05_r05_nand2_1 and has a combinational spare without
# dont_touch, the other has a floating spare input. Each must fail by its
# rules, not by a crash.
check-spares-bad: $(SPARE_PLACED_DIR)/6_final.odb $(SPARE_PLACED_DIR)/6_final.def
	@mkdir -p $(SPARE_BAD_DIR)
	@for layout in $(SPARE_PLACED_DIR)/6_final.def $(SPARE_PLACED_DIR)/6_final.odb; do \
	  report=$(SPARE_BAD_DIR)/good_$${layout##*.}.txt; \
	  $(SPARE_CHECK_RUN) LAYOUT_FILE=$$layout $(PNR_RUN) scripts/check_floorplan.tcl > $$report 2>&1 || \
	      { grep -E "^(FAIL|Error)" $$report; exit 1; }; \
	  echo "$$layout"; grep -E "^(pass|note) +spare_|rules failed" $$report; \
	done
	@for fault in removed floating; do \
	  LAYOUT_FILE=$(SPARE_PLACED_DIR)/6_final.odb SPARE_FAULT=$$fault BAD_LAYOUT_FILE=$(SPARE_BAD_DIR)/$$fault.odb \
	      $(PNR_RUN) tests/cases/spare_bad.tcl > $(SPARE_BAD_DIR)/$$fault.log 2>&1 || \
	      { tail -3 $(SPARE_BAD_DIR)/$$fault.log; exit 1; }; \
	  report=$(SPARE_BAD_DIR)/check_$$fault.txt; \
	  $(SPARE_CHECK_RUN) LAYOUT_FILE=$(SPARE_BAD_DIR)/$$fault.odb $(PNR_RUN) scripts/check_floorplan.tcl > $$report 2>&1; \
	  status=$$?; echo "$$fault copy"; grep -E "^(FAIL|Error)|rules failed" $$report; \
	  test $$status -eq 1 && grep -q "^[1-9][0-9]* rules failed" $$report || exit 1; \
	done
	grep -q "^FAIL  spare_clusters .*spare_c05_r05 lacks nand2_1" $(SPARE_BAD_DIR)/check_removed.txt
	grep -q "^FAIL  spare_dont_touch .*spare_c07_r07_xor2_1 not dont_touch" $(SPARE_BAD_DIR)/check_removed.txt
	grep -q "^FAIL  spare_inputs .*spare_c07_r07_aoi22_1/B2 floating" $(SPARE_BAD_DIR)/check_floating.txt

# ------------------------------------------------------------------------------
# Scan chain order
# ------------------------------------------------------------------------------

# The chains of both layouts are traced in their netlists, and the spare
# layout's order must equal the start's, flip-flop by flip-flop.
SPARE_CHAINS           = $(SPARE_DIR)/chains
SPARE_CHAINS_REFERENCE ?= $(SPARE_CHAINS)/start/$(DESIGN_NAME)_scan_chains.txt

$(SPARE_CHAINS)/start/$(DESIGN_NAME)_scan_chains.txt: SPARE_CHAIN_LAYOUT = $(SPARE_START)/6_final.odb
$(SPARE_CHAINS)/spare/$(DESIGN_NAME)_scan_chains.txt: SPARE_CHAIN_LAYOUT = $(SPARE_DIR)/6_final.odb

$(SPARE_CHAINS)/%/$(DESIGN_NAME)_scan_chains.txt: $(SPARE_DIR)/6_final.odb scripts/scan_shift.tcl
	@mkdir -p $(dir $@)
	@start=$$($(ECO_CLOCK)); \
	LAYOUT_FILE=$(SPARE_CHAIN_LAYOUT) CHAIN_FILE=$(SPARE_START)/scan_chains.txt TABLE_FILE=$(dir $@)chains.txt \
	ORDER_FILE=$@ $(PNR_RUN) scripts/scan_shift.tcl > $(dir $@)trace.log 2>&1 || \
	    { grep -E "traced|rror" $(dir $@)trace.log; rm -f $@; exit 1; }; \
	echo "step chains of $* $$($(ECO_SINCE)) s"

check-spare-chains: $(SPARE_CHAINS)/start/$(DESIGN_NAME)_scan_chains.txt $(SPARE_CHAINS)/spare/$(DESIGN_NAME)_scan_chains.txt
	@test -s $(SPARE_CHAINS_REFERENCE)
	@if diff $(SPARE_CHAINS_REFERENCE) $(SPARE_CHAINS)/spare/$(DESIGN_NAME)_scan_chains.txt > $(SPARE_CHAINS)/order.diff; then \
	  echo "pass  scan chain order of the spare layout equals $(SPARE_CHAINS_REFERENCE)"; \
	else \
	  echo "FAIL  scan chain order of the spare layout differs from $(SPARE_CHAINS_REFERENCE):"; \
	  head -8 $(SPARE_CHAINS)/order.diff; exit 1; \
	fi

# A reference with the first two flip-flops of chain 0 traded must fail.
check-spare-chains-bad: $(SPARE_CHAINS)/start/$(DESIGN_NAME)_scan_chains.txt
	awk '/^chain 0 /{ chain = 1 } /^chain [1-9]/{ chain = 0 } \
	    chain && $$1 == 1 { first = $$0; next } \
	    chain && $$1 == 2 { second = $$0; sub(/^ +2/, sprintf("%8d", 1), second); sub(/^ +1/, sprintf("%8d", 2), first); \
	                        print second; print first; next } { print }' $< > $(SPARE_CHAINS)/traded_order.txt
	! cmp -s $< $(SPARE_CHAINS)/traded_order.txt
	$(MAKE) --no-print-directory check-spare-chains SPARE_CHAINS_REFERENCE=$(SPARE_CHAINS)/traded_order.txt \
	    > $(SPARE_CHAINS)/check_bad.txt 2>&1; \
	status=$$?; cat $(SPARE_CHAINS)/check_bad.txt; \
	test $$status -ne 0 && grep -q "^FAIL  scan chain order" $(SPARE_CHAINS)/check_bad.txt

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The whole sign-off of the grade's spare layout under its own configuration,
# with the own checks and the views taken from it (signoff_layout in the
# Makefile). Run with the grade's settings for the 1.1 GHz grade.
SPARE_SIGNOFF_OUT     = $(BUILD)/signoff_spare
SPARE_SIGNOFF_EXTRACT = $(BUILD)/signoff_spare_parasitics
SPARE_SIGNOFF_FILES   = $(SPARE_SOURCES) $(SPARE_START)/6_final.def $(SPARE_DIR)/6_final.def \
                        $(SPARE_DIR)/6_final.gds $(SPARE_DIR)/6_final.v
SPARE_CHECKS          = check-spares check-spare-chains check-spare-chains-bad

signoff-spare: override VIEWS = $(SPARE_VIEWS)
signoff-spare: $(SPARE_SIGNOFF_FILES)
	$(call signoff_layout,$(SPARE_CONFIG),$(SPARE_DIR),$(SPARE_SIGNOFF_OUT),$(SPARE_SIGNOFF_EXTRACT),$(SPARE_CHECKS))
