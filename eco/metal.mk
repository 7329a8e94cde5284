# ==============================================================================
# metal.mk    Metal-only fix from the spares of a grade's layout
# ==============================================================================

# A later fix names its RTL, model and testbench patches in METAL_PATCHES and
# the script that writes its gate plan from the layout's netlist in
# METAL_PLAN_SCRIPT. The grade's final layout, as make rebuilds it, is the
# start; the fix writes its own folder. Release 1.4's plan writer was
# eco/metal_logic.py, whose netlist reader the exhaustive comparison uses.
METAL_PATCHES     ?=
METAL_PLAN_SCRIPT ?=
METAL_DIR         ?= $(BUILD)/metal
METAL_START       ?= $(RESULTS)
METAL_SRC          = $(METAL_DIR)/src
METAL_RTL          = $(METAL_SRC)/rtl
METAL_TREE         = $(RTL_SOURCES) $(RTL_FILE_LIST) $(BENCH_MODELS) $(wildcard tb/*.sv tb/*.svh)

.PHONY: metal-rtl metal-synth metal-synth-named metal metal-plan metal-given

metal-given:
	@test -n "$(METAL_PATCHES)" -a -n "$(METAL_PLAN_SCRIPT)" || \
	    { echo "FAIL  no fix given: set METAL_PATCHES and METAL_PLAN_SCRIPT"; exit 1; }

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# The patches apply to a copy of the RTL, the memory models and the
# testbench, whose file list and design description name the copies.
metal-rtl: metal-given $(METAL_RTL)/files.f $(METAL_DIR)/design.json

$(METAL_RTL)/files.f: $(METAL_TREE) $(METAL_PATCHES) | metal-given
	rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	tar cf - $(METAL_TREE) | tar xf - -C $(METAL_SRC)
	for patch in $(METAL_PATCHES); do \
	  patch --no-backup-if-mismatch -d $(METAL_SRC) -p1 < $$patch || exit 1; \
	done
	sed 's|^rtl/|$(abspath $(METAL_RTL))/|' $(RTL_FILE_LIST) > $@

$(METAL_SRC)/design.json: design.json $(METAL_RTL)/files.f eco/metal.mk
	sed -E 's#"(rtl|tb|models)(/|")#"$(METAL_SRC)/\1\2#' $< > $@

ifeq ($(SIGNOFF_NAME),$(DESIGN_NAME))
$(METAL_DIR)/design.json: $(METAL_SRC)/design.json
	cp $< $@
else
$(METAL_DIR)/design.json: $(METAL_SRC)/design.json scripts/grade_design.py
	python3 scripts/grade_design.py $< $@ $(CORE_PERIOD_PS) $(FLOW_CONFIG)
endif

# The patched copy is synthesized by the grade's script and settings,
# following the record of the synthesis that the grade's layout was built
# from, so that the operators and registers that the fix leaves alone are
# built as the layout holds them (release 1.4.2).
METAL_SYNTH_NETLIST = $(METAL_DIR)/synth/$(DESIGN_NAME).v

metal-synth: $(METAL_SYNTH_NETLIST)

ifneq ($(SYNTH_DIR),$(METAL_DIR)/synth)
$(METAL_SYNTH_NETLIST): $(METAL_RTL)/files.f $(SYNTH_SDC) constraints/environment.sdc constraints/ports.sdc tools/synth.tcl \
                        $(SYNTH_CHOICES)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(METAL_DIR)/synth RTL_FILE_LIST=$(METAL_RTL)/files.f \
	    SYNTH_LIKE=$(SYNTH_CHOICES)
endif

# Sign-off's equivalence check pairs registers by name, so the netlist that
# it reads names each new register as the spare flip-flop that holds it in
# the layout (the fix's register map). Nothing else in the netlist changes.
METAL_SYNTH_NAMED = $(METAL_DIR)/synth_named.v
METAL_MAP         = $(METAL_DIR)/register_map.txt

metal-synth-named: $(METAL_SYNTH_NAMED)

$(METAL_SYNTH_NAMED): $(METAL_SYNTH_NETLIST) $(METAL_DIR)/6_final.odb
	@test -s $(METAL_MAP)
	awk '!/^#/ { gsub(/[][]/, "\\\\&", $$1); printf "s/\\\\%s\\$$_[A-Z0-9_]*_ /%s /\n", $$1, $$2 }' \
	    $(METAL_MAP) > $(METAL_DIR)/synth_named.sed
	sed -f $(METAL_DIR)/synth_named.sed $< > $@
	@test $$(grep -cE "^ +[A-Za-z0-9_]+ spare_c[0-9]+_r[0-9]+_sdfh_[0-9]+ " $@) -eq $$(grep -cv '^#' $(METAL_MAP)) || \
	    { echo "FAIL  $@ does not name every mapped register as its spare"; exit 1; }

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The chain order of the start, traced in its netlist, which the fix keeps
# but for the local cuts that take in used spare flip-flops
METAL_ORDER = $(METAL_DIR)/start_chains/$(DESIGN_NAME)_scan_chains.txt
METAL_PLAN  = $(METAL_DIR)/plan.tcl

$(METAL_ORDER): $(METAL_START)/6_final.odb scripts/scan_shift.tcl
	@mkdir -p $(dir $@)
	LAYOUT_FILE=$< CHAIN_FILE=$(METAL_START)/scan_chains.txt TABLE_FILE=$(dir $@)chains.txt ORDER_FILE=$@ \
	    $(PNR_RUN) scripts/scan_shift.tcl > $(dir $@)trace.log 2>&1 || \
	    { grep -E "traced|rror" $(dir $@)trace.log; rm -f $@; exit 1; }

metal-plan: $(METAL_PLAN)
$(METAL_PLAN): $(METAL_START)/6_final.v $(METAL_PLAN_SCRIPT) | metal-given
	@mkdir -p $(METAL_DIR)
	python3 $(METAL_PLAN_SCRIPT) $< $@ $(KIT_SLOW_LIB_FILES) | tee $(METAL_DIR)/plan.log

metal: $(METAL_DIR)/6_final.gds
	@grep -E "^(Cells added|Nets rerouted|Unchanged nets|Route DRC)" $(METAL_DIR)/metal_report.txt

$(METAL_DIR)/6_final.odb: $(METAL_START)/6_final.odb $(METAL_START)/6_final.sdc $(METAL_PLAN) $(METAL_ORDER) \
    eco/metal_fix.tcl scripts/spares.tcl
	START_DB=$(METAL_START)/6_final.odb METAL_DIR=$(METAL_DIR) PLAN_FILE=$(METAL_PLAN) CHAIN_FILE=$(METAL_ORDER) \
	LISTING_FILE=$(METAL_START)/scan_chains.txt \
	THREADS=$(THREADS) $(PNR_RUN) eco/metal_fix.tcl > $(METAL_DIR)/metal.log 2>&1 || \
	    { grep -E "METAL ECO FAILED|rror" $(METAL_DIR)/metal.log; exit 1; }
	@grep -E "^(complete clusters|flip-flop|gate |held |rerouted |route DRC)" $(METAL_DIR)/metal.log
	cp $(METAL_START)/6_final.sdc $(METAL_DIR)/

$(METAL_DIR)/6_final.def $(METAL_DIR)/6_final.v $(METAL_DIR)/6_final_physical.v $(METAL_DIR)/metal_report.txt: \
    $(METAL_DIR)/6_final.odb ;

METAL_FLOW_DIRS = RESULTS_DIR=$(abspath $(METAL_DIR)) OBJECTS_DIR=$(abspath $(METAL_DIR))/objects \
                  LOG_DIR=$(abspath $(METAL_DIR))/logs REPORTS_DIR=$(abspath $(METAL_DIR))/reports

$(METAL_DIR)/6_final.gds: $(METAL_DIR)/6_final.def
	@mkdir -p $(METAL_DIR)/logs $(METAL_DIR)/reports
	$(ORFS) $(METAL_FLOW_DIRS) do-gds > $(METAL_DIR)/gds.log 2>&1 || { tail $(METAL_DIR)/gds.log; exit 1; }

# ------------------------------------------------------------------------------
# Checks of the fixed layout
# ------------------------------------------------------------------------------

.PHONY: check-metal-spares check-metal-spares-bad check-metal-chains check-metal-chains-bad metal-timing \
        metal-equiv metal-exhaustive metal-exhaustive-bad metal-windows metal-drc-cover metal-chain-listing

METAL_USED      = $(METAL_DIR)/spares_used.txt
METAL_CHECK_RUN = $(KIT_VIEWS) FLOW_CONFIG=$(FLOW_CONFIG) SPARE_CHECK=1 FLOORPLAN_STAGE=final

# The floorplan check, told which spares the fix used
check-metal-spares: $(METAL_DIR)/6_final.odb
	$(METAL_CHECK_RUN) LAYOUT_FILE=$< SPARE_USED_FILE=$(METAL_USED) PENDING_FILE=$(PENDING_FILE) \
	    $(PNR_RUN) scripts/check_floorplan.tcl

# On the placed layout of CI, which holds the spares, a list that puts one
# spare's input on a net that it is not on must fail, and the list of its
# true nets must pass.
METAL_BAD_DIR = $(BUILD)/metal_bad

check-metal-spares-bad: $(RESULTS)/3_place.odb
	@mkdir -p $(METAL_BAD_DIR)
	printf '%s\n' "spare_c05_r05_nand2_1 A spare_c05_r05_tie_hi B spare_c05_r05_tie_hi Y -" > $(METAL_BAD_DIR)/good.txt
	printf '%s\n' "spare_c05_r05_nand2_1 A spare_c05_r05_tie_hi B spare_fix_missing Y -" > $(METAL_BAD_DIR)/bad.txt
	$(KIT_VIEWS) FLOW_CONFIG=$(FLOW_CONFIG) SPARE_CHECK=1 LAYOUT_FILE=$< SPARE_USED_FILE=$(METAL_BAD_DIR)/good.txt \
	    $(PNR_RUN) scripts/check_floorplan.tcl > $(METAL_BAD_DIR)/good_check.txt 2>&1 || \
	    { grep -E "^(FAIL|Error)" $(METAL_BAD_DIR)/good_check.txt; exit 1; }
	grep -E "^pass +spare_used" $(METAL_BAD_DIR)/good_check.txt
	$(KIT_VIEWS) FLOW_CONFIG=$(FLOW_CONFIG) SPARE_CHECK=1 LAYOUT_FILE=$< SPARE_USED_FILE=$(METAL_BAD_DIR)/bad.txt \
	    $(PNR_RUN) scripts/check_floorplan.tcl > $(METAL_BAD_DIR)/bad_check.txt 2>&1; \
	status=$$?; grep -E "^FAIL|rules failed" $(METAL_BAD_DIR)/bad_check.txt; \
	test $$status -eq 1 && grep -q "^FAIL  spare_used .*spare_c05_r05_nand2_1/B on spare_c05_r05_tie_hi, not spare_fix_missing" \
	    $(METAL_BAD_DIR)/bad_check.txt

# The fixed layout's chain listing is the start's with exactly the used
# flip-flops added, each after a register of the start; the scan flush then
# holds the traced chains to it.
check-metal-chains: $(METAL_DIR)/6_final.odb
	$(call metal_chain_check,$(METAL_DIR)/scan_chains.txt)

define metal_chain_check
	@diff $(METAL_START)/scan_chains.txt $(1) > $(METAL_DIR)/listing.diff; \
	added=$$(grep -c '^>' $(METAL_DIR)/listing.diff); removed=$$(grep -c '^<' $(METAL_DIR)/listing.diff); \
	flops=$$(awk '$$1 ~ /_sdfh_/ { print $$1 }' $(METAL_USED) | sort); \
	listed=$$(awk '/^>/ { print $$3 }' $(METAL_DIR)/listing.diff | sort); \
	if [ $$added -eq $$(echo "$$flops" | grep -c .) ] && [ $$removed -eq 0 ] && [ -n "$$flops" ] && \
	   [ "$$flops" = "$$listed" ]; then \
	  echo "pass  chain listing: the start's with $$(echo $$listed) added"; \
	else \
	  echo "FAIL  chain listing: $$added lines added, $$removed removed, used flip-flops {$$(echo $$flops)}, added {$$(echo $$listed)}"; \
	  exit 1; \
	fi
endef

# A listing with a start register dropped must fail.
check-metal-chains-bad: $(METAL_DIR)/6_final.odb
	sed '100d' $(METAL_DIR)/scan_chains.txt > $(METAL_DIR)/scan_chains_bad.txt
	! $(MAKE) --no-print-directory metal-chain-listing METAL_LISTING=$(METAL_DIR)/scan_chains_bad.txt \
	    > $(METAL_DIR)/chains_bad.txt 2>&1
	cat $(METAL_DIR)/chains_bad.txt; grep -q "^FAIL  chain listing: .* 1 removed" $(METAL_DIR)/chains_bad.txt

metal-chain-listing:
	$(call metal_chain_check,$(METAL_LISTING))

# Setup and hold of every path through a used spare, in each mode at SS and
# FF, from sign-off's parasitics. Hold at FF must reach the grade's worst
# register hold, which the fix's sign-off configuration gives.
METAL_SPEF_DIR ?= $(BUILD)/signoff_metal/parasitics
METAL_HOLD_BAR ?=
METAL_PATHS     = $(foreach mode,func shift capture mbist,$(foreach corner,SS FF,$(METAL_DIR)/paths/$(mode)_$(corner).log))

metal-timing: $(METAL_PATHS)
	@cat $(METAL_PATHS) | grep -E "^(PATHS|FAIL)"
	@test $$(cat $(METAL_PATHS) | grep -cE "^PATHS .*: 0 misses$$") -eq $(words $(METAL_PATHS))

$(METAL_DIR)/paths/%.log: $(METAL_DIR)/6_final.odb eco/metal_paths.tcl FORCE
	@test -n "$(METAL_HOLD_BAR)" || { echo "FAIL  no hold bar: set METAL_HOLD_BAR in ps"; exit 1; }
	@mkdir -p $(@D)
	@mode=$$(echo $* | cut -d_ -f1); corner=$$(echo $* | cut -d_ -f2); \
	libs="$(LIB_FILES_SS)"; [ $$corner = FF ] && libs="$(LIB_FILES_FF)"; \
	$(KIT_VIEWS) LIB_FILES="$$libs" CORNER=$$corner MODE=$$mode SDC_FILE=constraints/$$mode.sdc \
	    LAYOUT_FILE=$< SPEF_FILE=$(METAL_SPEF_DIR)/$$corner.spef SPARE_USED_FILE=$(METAL_USED) \
	    HOLD_BAR_PS=$(METAL_HOLD_BAR) $(PNR_RUN) eco/metal_paths.tcl > $@ 2>&1 || true

# The fixed layout against the patched RTL, with the hints of its
# synthesis. The inner make reads a copy of the layout, because with the
# fix's synthesis folder the flow's own stages would otherwise take the new
# netlist as their input and be remade.
metal-equiv: $(METAL_DIR)/6_final.odb $(METAL_SYNTH_NETLIST)
	@mkdir -p $(METAL_DIR)/equiv_layout
	cp $(METAL_DIR)/6_final.odb $(METAL_DIR)/equiv_layout/6_final.odb
	awk '!/^#/ { name = $$1; gsub(/[][]/, "\\\\&", name); printf "s/ %s (/ \\\\%s$$_DFF_P_  (/\n", $$2, name }' \
	    $(METAL_MAP) > $(METAL_DIR)/equiv_rename.sed
	$(MAKE) --no-print-directory equiv SYNTH_DIR=$(METAL_DIR)/synth RTL_FILE_LIST=$(METAL_RTL)/files.f \
	    EQUIV_LAYOUT=$(METAL_DIR)/equiv_layout/6_final.odb EQUIV_HINTS=$(METAL_DIR)/synth/stages \
	    EQUIV_DIR=$(abspath $(METAL_DIR))/equiv EQUIV_RENAME=$(abspath $(METAL_DIR))/equiv_rename.sed

# Registers that sign-off's equivalence check leaves undecided are compared
# on every assignment of the inputs that their next state reads. A register
# compared with its neighbour in the reference must differ.
METAL_EXHAUSTIVE ?=

metal-exhaustive: $(METAL_DIR)/6_final.v $(METAL_SYNTH_NETLIST) eco/metal_exhaustive.py
	@test -n "$(METAL_EXHAUSTIVE)" || { echo "no register to compare"; exit 0; }
	@for register in $(METAL_EXHAUSTIVE); do \
	  python3 eco/metal_exhaustive.py $(METAL_DIR)/6_final.v $(METAL_SYNTH_NETLIST) "$$register" \
	      -- $(KIT_SLOW_LIB_FILES) || exit 1; \
	done

metal-exhaustive-bad: $(METAL_DIR)/6_final.v $(METAL_SYNTH_NETLIST) eco/metal_exhaustive.py
	python3 eco/metal_exhaustive.py $(METAL_DIR)/6_final.v $(METAL_SYNTH_NETLIST) u_lite_rst.u_sync.sync_out \
	    u_core_rst.u_sync.sync_out -- $(KIT_SLOW_LIB_FILES) > $(METAL_DIR)/exhaustive_bad.txt 2>&1; \
	status=$$?; cat $(METAL_DIR)/exhaustive_bad.txt; test $$status -eq 1 && grep -q "^differs:" $(METAL_DIR)/exhaustive_bad.txt

# The windows of the die that hold a wire of a changed net, and those of them
# that the DRC draws reached: the fix's sign-off run's own draw and the
# further draws in $(METAL_DRC_DIR)/seedN (signoff run CONFIG --only drc
# --seed N), in the order of their seeds' numbers.
METAL_WINDOWS    = $(METAL_DIR)/changed_windows.txt
METAL_DRC_DIR   ?= $(BUILD)/metal_drc
METAL_SIGNOFF   ?= $(BUILD)/signoff_metal

metal-windows: $(METAL_WINDOWS)
$(METAL_WINDOWS): $(METAL_DIR)/6_final.odb eco/metal_windows.tcl
	LAYOUT_FILE=$< REPORT_FILE=$(METAL_DIR)/metal_report.txt WINDOWS_FILE=$@ \
	    $(PNR_RUN) eco/metal_windows.tcl > $(METAL_DIR)/windows.log 2>&1 || { tail -3 $(METAL_DIR)/windows.log; exit 1; }
	@tail -1 $(METAL_DIR)/windows.log

metal-drc-cover: $(METAL_WINDOWS)
	$(PYTHON_EXE) scripts/drc_windows.py --need $(METAL_WINDOWS) $(METAL_SIGNOFF)/drc \
	    $$(ls -d $(METAL_DRC_DIR)/seed*/drc 2>/dev/null | sort -V)
