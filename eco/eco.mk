# ==============================================================================
# eco.mk    No-call tie ECO of release 1.1 on the final layout
# ==============================================================================

.PHONY: eco eco-rtl eco-synth eco-equiv eco-pictures eco-timing check-eco-chains check-eco-chains-bad

# The ECO starts from the final layout as make rebuilds it, and writes its
# own folder. The start folder is only read.
ECO_START ?= $(RESULTS)
ECO_DIR   ?= $(BUILD)/eco


# Wall time of each step, in the step's log line
ECO_CLOCK  = date +%s.%N
ECO_SINCE  = awk -v start=$$start -v now=$$($(ECO_CLOCK)) 'BEGIN { printf "%.1f", now - start }'

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

eco: $(ECO_DIR)/6_final.gds
	@grep -E "^(Cells moved|Route DRC|Timing repair)" $(ECO_DIR)/eco_report.txt

$(ECO_DIR)/6_final.odb: $(ECO_START)/6_final.odb $(ECO_START)/6_final.sdc eco/no_call_tie.tcl
	@mkdir -p $(ECO_DIR)
	@start=$$($(ECO_CLOCK)); \
	SLOW_LIB_FILES="$(KIT_SLOW_LIB_FILES)" FAST_LIB_FILES="$(KIT_FAST_LIB_FILES)" PLATFORM_DIR=$(KIT_PLATFORM_DIR) \
	START_DIR=$(ECO_START) ECO_DIR=$(ECO_DIR) THREADS=$(THREADS) \
	    $(PNR_RUN) eco/no_call_tie.tcl > $(ECO_DIR)/eco.log 2>&1 || { grep -E "ECO FAILED|rror" $(ECO_DIR)/eco.log; exit 1; }; \
	echo "step layout script $$($(ECO_SINCE)) s"
	@grep -E "^(step|found|cells moved|route DRC|rerouted|added) " $(ECO_DIR)/eco.log
	cp $(ECO_START)/6_final.sdc $(ECO_START)/scan_chains.txt $(ECO_DIR)/

$(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final_physical.v: $(ECO_DIR)/6_final.odb ;

# The flow's own merge step streams the DEF and merges the cells' and
# macros' GDS, with the ECO folder as its results folder.
ECO_FLOW_DIRS = RESULTS_DIR=$(abspath $(ECO_DIR)) OBJECTS_DIR=$(abspath $(ECO_DIR))/objects \
                LOG_DIR=$(abspath $(ECO_DIR))/logs REPORTS_DIR=$(abspath $(ECO_DIR))/reports

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.def
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	@start=$$($(ECO_CLOCK)); \
	$(ORFS) $(ECO_FLOW_DIRS) do-gds > $(ECO_DIR)/gds.log 2>&1 || { tail $(ECO_DIR)/gds.log; exit 1; }; \
	echo "step gds $$($(ECO_SINCE)) s"
	@grep -iE "warn|error" $(ECO_DIR)/gds.log | grep -v "^\[INFO" | head -5 || true

# The region of the new cells before and after the ECO, cells only, with the
# rank and no-call registers in one colour and the new cells in another
ECO_AREA      ?= 200 62 218 84
ECO_HIGHLIGHT  = 1=u_call.rank_largest* 1=u_call.rank_second* 1=u_call.scaled_no_call* 0=u_call.tie_*
ECO_HIDDEN     = M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9

eco-pictures: $(ECO_DIR)/eco_before.png $(ECO_DIR)/eco_after.png
$(ECO_DIR)/eco_before.png: $(ECO_START)/6_final.def scripts/picture.tcl
$(ECO_DIR)/eco_after.png:  $(ECO_DIR)/6_final.def scripts/picture.tcl
$(ECO_DIR)/eco_before.png $(ECO_DIR)/eco_after.png:
	$(KIT_VIEWS) DEF_FILE=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=0.03 IMAGE_AREA="$(ECO_AREA)" \
	    IMAGE_HIGHLIGHT="$(ECO_HIGHLIGHT)" HIDE_LAYERS="$(ECO_HIDDEN)" QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_init -exit scripts/picture.tcl > $(@:.png=.log) 2>&1

# The changed path, through the join into the no-call register, in func
# mode at SS and FF on the ECO sign-off run's parasitics
ECO_SPEF_DIR ?= $(BUILD)/signoff/parasitics

eco-timing: $(ECO_DIR)/6_final.odb eco/eco_path.tcl
	@status=0; \
	$(foreach corner,SS FF, \
	  $(KIT_VIEWS) LIB_FILES="$(LIB_FILES_$(corner))" CORNER=$(corner) MODE=func SDC_FILE=constraints/func.sdc \
	      LAYOUT_FILE=$< SPEF_FILE=$(ECO_SPEF_DIR)/$(corner).spef \
	      $(PNR_RUN) eco/eco_path.tcl > $(ECO_DIR)/path_$(corner).log 2>&1 || status=1; \
	  grep -E "^(ECO|FAIL)" $(ECO_DIR)/path_$(corner).log || status=1;) \
	exit $$status

# ------------------------------------------------------------------------------
# Scan chain order
# ------------------------------------------------------------------------------

# The chains of both layouts are traced in their netlists, and the ECO's
# order must equal the start's, flip-flop by flip-flop.
ECO_CHAINS           = $(ECO_DIR)/chains
ECO_CHAINS_REFERENCE ?= $(ECO_CHAINS)/start/$(DESIGN_NAME)_scan_chains.txt

$(ECO_CHAINS)/start/$(DESIGN_NAME)_scan_chains.txt: ECO_CHAIN_LAYOUT = $(ECO_START)/6_final.odb
$(ECO_CHAINS)/eco/$(DESIGN_NAME)_scan_chains.txt:   ECO_CHAIN_LAYOUT = $(ECO_DIR)/6_final.odb

$(ECO_CHAINS)/%/$(DESIGN_NAME)_scan_chains.txt: $(ECO_DIR)/6_final.odb scripts/scan_shift.tcl
	@mkdir -p $(dir $@)
	@start=$$($(ECO_CLOCK)); \
	LAYOUT_FILE=$(ECO_CHAIN_LAYOUT) CHAIN_FILE=$(ECO_START)/scan_chains.txt TABLE_FILE=$(dir $@)chains.txt \
	ORDER_FILE=$@ $(PNR_RUN) scripts/scan_shift.tcl > $(dir $@)trace.log 2>&1 || \
	    { grep -E "traced|rror" $(dir $@)trace.log; rm -f $@; exit 1; }; \
	echo "step chains of $* $$($(ECO_SINCE)) s"

check-eco-chains: $(ECO_CHAINS)/start/$(DESIGN_NAME)_scan_chains.txt $(ECO_CHAINS)/eco/$(DESIGN_NAME)_scan_chains.txt
	@test -s $(ECO_CHAINS_REFERENCE)
	@if diff $(ECO_CHAINS_REFERENCE) $(ECO_CHAINS)/eco/$(DESIGN_NAME)_scan_chains.txt > $(ECO_CHAINS)/order.diff; then \
	  echo "pass  scan chain order of the ECO layout equals $(ECO_CHAINS_REFERENCE)"; \
	else \
	  echo "FAIL  scan chain order of the ECO layout differs from $(ECO_CHAINS_REFERENCE):"; \
	  head -8 $(ECO_CHAINS)/order.diff; exit 1; \
	fi

# A reference with the first two flip-flops of chain 0 traded must fail.
check-eco-chains-bad: $(ECO_CHAINS)/start/$(DESIGN_NAME)_scan_chains.txt
	awk '/^chain 0 /{ chain = 1 } /^chain [1-9]/{ chain = 0 } \
	    chain && $$1 == 1 { first = $$0; next } \
	    chain && $$1 == 2 { second = $$0; sub(/^ +2/, sprintf("%8d", 1), second); sub(/^ +1/, sprintf("%8d", 2), first); \
	                        print second; print first; next } { print }' $< > $(ECO_CHAINS)/traded_order.txt
	! cmp -s $< $(ECO_CHAINS)/traded_order.txt
	$(MAKE) --no-print-directory check-eco-chains ECO_CHAINS_REFERENCE=$(ECO_CHAINS)/traded_order.txt \
	    > $(ECO_CHAINS)/check_bad.txt 2>&1; \
	status=$$?; cat $(ECO_CHAINS)/check_bad.txt; \
	test $$status -ne 0 && grep -q "^FAIL  scan chain order" $(ECO_CHAINS)/check_bad.txt

# ------------------------------------------------------------------------------
# Patched sources, their synthesis and the equivalence of the ECO layout
# ------------------------------------------------------------------------------

# The frozen sources stay as they are. The patches are applied to a copy of
# the RTL, the memory models and the testbench, whose file list and design
# description name the copies.
ECO_SRC          = $(ECO_DIR)/src
ECO_RTL          = $(ECO_SRC)/rtl
ECO_PATCHES     := eco/rtl.patch eco/model.patch eco/bench.patch
ECO_FROZEN_LIST := rtl/files.f
ECO_FROZEN_RTL  := $(shell sed -e 's/\#.*//' $(ECO_FROZEN_LIST))
ECO_FROZEN_TB   := $(wildcard tb/*.sv tb/*.svh models/*.sv)

eco-rtl: $(ECO_RTL)/files.f $(ECO_SRC)/design.json
$(ECO_RTL)/files.f: $(ECO_FROZEN_RTL) $(ECO_FROZEN_TB) $(ECO_FROZEN_LIST) $(ECO_PATCHES)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	tar cf - $(ECO_FROZEN_RTL) $(ECO_FROZEN_TB) | tar xf - -C $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
	  patch --no-backup-if-mismatch -d $(ECO_SRC) -p1 < $$patch || exit 1; \
	done
	sed 's|^rtl/|$(abspath $(ECO_RTL))/|' $(ECO_FROZEN_LIST) > $@

# The sign-off configuration of the ECO reads the design description of the
# copy, which names the patched RTL, model and testbench, and the copy's
# testbench folder for the files that the bench includes.
$(ECO_SRC)/design.json: design.json $(ECO_RTL)/files.f eco/eco.mk
	sed -E 's#"(rtl|tb|models)(/|")#"$(ECO_SRC)/\1\2#' $< > $@

# The patched copy is synthesized by the release's script and settings.
ECO_SYNTH_NETLIST = $(ECO_DIR)/synth/$(DESIGN_NAME).v

# The synthesis of the copy runs in a make of its own, where the flow's
# synthesis rule makes this file, so the rule stands only outside it.
eco-synth: $(ECO_SYNTH_NETLIST)
ifneq ($(SYNTH_DIR),$(ECO_DIR)/synth)
$(ECO_SYNTH_NETLIST): $(ECO_RTL)/files.f $(SYNTH_SDC) constraints/environment.sdc constraints/ports.sdc tools/synth.tcl
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_DIR)/synth RTL_FILE_LIST=$(ECO_RTL)/files.f
endif

# The ECO layout against the patched RTL, with the hints of the patched
# synthesis unless ECO_EQUIV_HINTS names others
ECO_EQUIV_HINTS ?= $(ECO_DIR)/synth/stages

eco-equiv: $(ECO_DIR)/6_final.odb $(ECO_SYNTH_NETLIST)
	$(MAKE) --no-print-directory equiv SYNTH_DIR=$(ECO_DIR)/synth RTL_FILE_LIST=$(ECO_RTL)/files.f \
	    EQUIV_LAYOUT=$(ECO_DIR)/6_final.odb EQUIV_HINTS=$(ECO_EQUIV_HINTS) EQUIV_DIR=$(abspath $(ECO_DIR))/equiv
