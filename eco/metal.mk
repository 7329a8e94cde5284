# ==============================================================================
# metal.mk    Counter-saturation interrupt of release 1.4, as a metal-only ECO
# ==============================================================================

.PHONY: metal-rtl metal-synth metal-synth-named

# ------------------------------------------------------------------------------
# Doubly patched sources
# ------------------------------------------------------------------------------

# The frozen sources stay as they are. Release 1.1's patches and then
# release 1.4's are applied to a copy of the RTL, the memory models and the
# testbench, whose file list and design description name the copies.
METAL_DIR      ?= $(BUILD)/metal
METAL_SRC       = $(METAL_DIR)/src
METAL_RTL       = $(METAL_SRC)/rtl
METAL_PATCHES  := $(ECO_PATCHES) eco/metal_rtl.patch eco/metal_model.patch eco/metal_bench.patch

metal-rtl: $(METAL_RTL)/files.f $(METAL_DIR)/design.json
$(METAL_RTL)/files.f: $(ECO_FROZEN_RTL) $(ECO_FROZEN_TB) $(ECO_FROZEN_LIST) $(METAL_PATCHES)
	rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	tar cf - $(ECO_FROZEN_RTL) $(ECO_FROZEN_TB) | tar xf - -C $(METAL_SRC)
	for patch in $(METAL_PATCHES); do \
	  patch --no-backup-if-mismatch -d $(METAL_SRC) -p1 < $$patch || exit 1; \
	done
	sed 's|^rtl/|$(abspath $(METAL_RTL))/|' $(ECO_FROZEN_LIST) > $@

# The design description of the copy names the patched RTL, model and
# testbench, and the copy's testbench folder for the files that the bench
# includes. The 1.1 GHz grade's states its clocks as well.
$(METAL_SRC)/design.json: design.json $(METAL_RTL)/files.f eco/metal.mk
	sed -E 's#"(rtl|tb|models)(/|")#"$(METAL_SRC)/\1\2#' $< > $@

ifeq ($(SIGNOFF_NAME),$(DESIGN_NAME))
$(METAL_DIR)/design.json: $(METAL_SRC)/design.json
	cp $< $@
else
$(METAL_DIR)/design.json: $(METAL_SRC)/design.json scripts/grade_design.py
	python3 scripts/grade_design.py $< $@ $(CORE_PERIOD_PS) $(FLOW_CONFIG)
endif

# The doubly patched copy is synthesized afresh by the release's script and
# settings, in a make of its own, where the flow's synthesis rule makes the
# netlist, so the rule stands only outside it. It follows the record of the
# synthesis that the grade's layout was built from (the frozen RTL's at
# 1.0 GHz, release 1.1's RTL at 1.1 GHz), so that the operators and
# registers that the fix leaves alone are built as the layout holds them.
METAL_SYNTH_NETLIST = $(METAL_DIR)/synth/$(DESIGN_NAME).v

metal-synth: $(METAL_SYNTH_NETLIST)

# Sign-off's equivalence check pairs registers by name, so the netlist that
# it reads names the two new registers as the spare flip-flops that hold
# them in the layout. Nothing else in the netlist changes.
METAL_SYNTH_NAMED = $(METAL_DIR)/synth_named.v

metal-synth-named: $(METAL_SYNTH_NAMED)

$(METAL_SYNTH_NAMED): $(METAL_SYNTH_NETLIST) $(METAL_DIR)/6_final.odb
	@test -s $(METAL_DIR)/register_map.txt
	awk '!/^#/ { gsub(/[][]/, "\\\\&", $$1); printf "s/\\\\%s\\$$_[A-Z0-9_]*_ /%s /\n", $$1, $$2 }' \
	    $(METAL_DIR)/register_map.txt > $(METAL_DIR)/synth_named.sed
	sed -f $(METAL_DIR)/synth_named.sed $< > $@
	@test $$(grep -cE "^ +[A-Za-z0-9_]+ spare_c[0-9]+_r[0-9]+_sdfh_[0-9]+ " $@) -eq 2 || \
	    { echo "FAIL  $@ does not name both registers as spares"; exit 1; }
ifneq ($(SYNTH_DIR),$(METAL_DIR)/synth)
$(METAL_SYNTH_NETLIST): $(METAL_RTL)/files.f $(SYNTH_SDC) constraints/environment.sdc constraints/ports.sdc tools/synth.tcl \
                        $(SYNTH_CHOICES)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(METAL_DIR)/synth RTL_FILE_LIST=$(METAL_RTL)/files.f \
	    SYNTH_LIKE=$(SYNTH_CHOICES)
endif

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

.PHONY: metal metal-plan

# The fix starts from the grade's spare layout as make rebuilds it, with the
# chain order traced in it, and writes its own folder.
METAL_START  ?= $(SPARE_DIR)
METAL_ORDER  ?= $(SPARE_CHAINS)/spare/$(DESIGN_NAME)_scan_chains.txt
METAL_PLAN    = $(METAL_DIR)/plan.tcl

metal-plan: $(METAL_PLAN)
$(METAL_PLAN): $(METAL_START)/6_final.v eco/metal_logic.py
	@mkdir -p $(METAL_DIR)
	python3 eco/metal_logic.py $< $@ $(KIT_SLOW_LIB_FILES) | tee $(METAL_DIR)/plan.log

metal: $(METAL_DIR)/6_final.gds
	@grep -E "^(Cells added|Nets rerouted|Unchanged nets|Route DRC)" $(METAL_DIR)/metal_report.txt

$(METAL_DIR)/6_final.odb: $(METAL_START)/6_final.odb $(METAL_START)/6_final.sdc $(METAL_PLAN) $(METAL_ORDER) \
    eco/metal_fix.tcl scripts/spares.tcl
	@start=$$($(ECO_CLOCK)); \
	START_DB=$(METAL_START)/6_final.odb METAL_DIR=$(METAL_DIR) PLAN_FILE=$(METAL_PLAN) CHAIN_FILE=$(METAL_ORDER) \
	LISTING_FILE=$(METAL_START)/scan_chains.txt \
	THREADS=$(THREADS) $(PNR_RUN) eco/metal_fix.tcl > $(METAL_DIR)/metal.log 2>&1 || \
	    { grep -E "METAL ECO FAILED|rror" $(METAL_DIR)/metal.log; exit 1; }; \
	echo "step metal layout script $$($(ECO_SINCE)) s"
	@grep -E "^(complete clusters|flip-flop|gate |held |rerouted |route DRC)" $(METAL_DIR)/metal.log
	cp $(METAL_START)/6_final.sdc $(METAL_DIR)/

$(METAL_DIR)/6_final.def $(METAL_DIR)/6_final.v $(METAL_DIR)/6_final_physical.v $(METAL_DIR)/metal_report.txt: \
    $(METAL_DIR)/6_final.odb ;

METAL_FLOW_DIRS = RESULTS_DIR=$(abspath $(METAL_DIR)) OBJECTS_DIR=$(abspath $(METAL_DIR))/objects \
                  LOG_DIR=$(abspath $(METAL_DIR))/logs REPORTS_DIR=$(abspath $(METAL_DIR))/reports

$(METAL_DIR)/6_final.gds: $(METAL_DIR)/6_final.def
	@mkdir -p $(METAL_DIR)/logs $(METAL_DIR)/reports
	@start=$$($(ECO_CLOCK)); \
	$(ORFS) $(METAL_FLOW_DIRS) do-gds > $(METAL_DIR)/gds.log 2>&1 || { tail $(METAL_DIR)/gds.log; exit 1; }; \
	echo "step gds $$($(ECO_SINCE)) s"
	@grep -iE "warn|error" $(METAL_DIR)/gds.log | grep -v "^\[INFO" | head -5 || true

# ------------------------------------------------------------------------------
# Checks of the fixed layout
# ------------------------------------------------------------------------------

.PHONY: check-metal-spares check-metal-spares-bad check-metal-chains check-metal-chains-bad metal-timing

METAL_USED = $(METAL_DIR)/spares_used.txt

# The floorplan check, told which spares the fix used
check-metal-spares: $(METAL_DIR)/6_final.odb
	$(SPARE_CHECK_RUN) LAYOUT_FILE=$< SPARE_USED_FILE=$(METAL_USED) PENDING_FILE=$(PENDING_FILE) \
	    $(PNR_RUN) scripts/check_floorplan.tcl

# On the placed spare layout of CI, a list that puts one spare's input on a
# net that it is not on must fail, and the list of its true nets must pass.
METAL_BAD_DIR = $(SPARE_PLACED_DIR)/metal_bad

check-metal-spares-bad: $(SPARE_PLACED_DIR)/6_final.odb
	@mkdir -p $(METAL_BAD_DIR)
	printf '%s\n' "spare_c05_r05_nand2_1 A spare_c05_r05_tie_hi B spare_c05_r05_tie_hi Y -" > $(METAL_BAD_DIR)/good.txt
	printf '%s\n' "spare_c05_r05_nand2_1 A spare_c05_r05_tie_hi B spare_fix_missing Y -" > $(METAL_BAD_DIR)/bad.txt
	$(SPARE_CHECK_RUN) LAYOUT_FILE=$< SPARE_USED_FILE=$(METAL_BAD_DIR)/good.txt \
	    $(PNR_RUN) scripts/check_floorplan.tcl > $(METAL_BAD_DIR)/good_check.txt 2>&1 || \
	    { grep -E "^(FAIL|Error)" $(METAL_BAD_DIR)/good_check.txt; exit 1; }
	grep -E "^pass +spare_used" $(METAL_BAD_DIR)/good_check.txt
	$(SPARE_CHECK_RUN) LAYOUT_FILE=$< SPARE_USED_FILE=$(METAL_BAD_DIR)/bad.txt \
	    $(PNR_RUN) scripts/check_floorplan.tcl > $(METAL_BAD_DIR)/bad_check.txt 2>&1; \
	status=$$?; grep -E "^FAIL|rules failed" $(METAL_BAD_DIR)/bad_check.txt; \
	test $$status -eq 1 && grep -q "^FAIL  spare_used .*spare_c05_r05_nand2_1/B on spare_c05_r05_tie_hi, not spare_fix_missing" \
	    $(METAL_BAD_DIR)/bad_check.txt

# The fixed layout's chain listing is the start's with exactly the two used
# flip-flops added, each after a register of the start; the scan flush then
# holds the traced chains to it.
check-metal-chains: $(METAL_DIR)/6_final.odb
	$(call metal_chain_check,$(METAL_DIR)/scan_chains.txt)

define metal_chain_check
	@diff $(METAL_START)/scan_chains.txt $(1) > $(METAL_DIR)/listing.diff; \
	added=$$(grep -c '^>' $(METAL_DIR)/listing.diff); removed=$$(grep -c '^<' $(METAL_DIR)/listing.diff); \
	flops=$$(awk '$$1 ~ /_sdfh_/ { print $$1 }' $(METAL_USED) | sort); \
	listed=$$(awk '/^>/ { print $$3 }' $(METAL_DIR)/listing.diff | sort); \
	if [ $$added -eq 2 ] && [ $$removed -eq 0 ] && [ -n "$$flops" ] && [ "$$flops" = "$$listed" ]; then \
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
	cat $(METAL_DIR)/chains_bad.txt; grep -q "^FAIL  chain listing: 2 lines added, 1 removed" $(METAL_DIR)/chains_bad.txt

.PHONY: metal-chain-listing
metal-chain-listing:
	$(call metal_chain_check,$(METAL_LISTING))

# Setup and hold of every path through a used spare, in each mode at SS and
# FF, from sign-off's parasitics. Hold at FF must reach the grade's worst
# register hold outside scan_en.
METAL_SPEF_DIR ?= $(ECO_SPEF_DIR)
METAL_HOLD_BAR ?= $(if $(filter $(DESIGN_NAME),$(SIGNOFF_NAME)),11.9,8.7)
METAL_PATHS    = $(foreach mode,func shift capture mbist,$(foreach corner,SS FF,$(METAL_DIR)/paths/$(mode)_$(corner).log))

metal-timing: $(METAL_PATHS)
	@cat $(METAL_PATHS) | grep -E "^(PATHS|FAIL)"
	@test $$(cat $(METAL_PATHS) | grep -cE "^PATHS .*: 0 misses$$") -eq $(words $(METAL_PATHS))

$(METAL_DIR)/paths/%.log: $(METAL_DIR)/6_final.odb eco/metal_paths.tcl FORCE
	@mkdir -p $(@D)
	@mode=$$(echo $* | cut -d_ -f1); corner=$$(echo $* | cut -d_ -f2); \
	libs="$(LIB_FILES_SS)"; [ $$corner = FF ] && libs="$(LIB_FILES_FF)"; \
	$(KIT_VIEWS) LIB_FILES="$$libs" CORNER=$$corner MODE=$$mode SDC_FILE=constraints/$$mode.sdc \
	    LAYOUT_FILE=$< SPEF_FILE=$(METAL_SPEF_DIR)/$$corner.spef SPARE_USED_FILE=$(METAL_USED) \
	    HOLD_BAR_PS=$(METAL_HOLD_BAR) $(PNR_RUN) eco/metal_paths.tcl > $@ 2>&1 || true

# The fixed layout against the doubly patched RTL, with the hints of its
# synthesis. The inner make reads a copy of the layout, because with the
# fix's synthesis folder the flow's own stages would otherwise take the new
# netlist as their input and be remade.
.PHONY: metal-equiv
metal-equiv: $(METAL_DIR)/6_final.odb $(METAL_SYNTH_NETLIST)
	@mkdir -p $(METAL_DIR)/equiv_layout
	cp $(METAL_DIR)/6_final.odb $(METAL_DIR)/equiv_layout/6_final.odb
	awk '!/^#/ { name = $$1; gsub(/[][]/, "\\\\&", name); printf "s/ %s (/ \\\\%s$$_DFF_P_  (/\n", $$2, name }' \
	    $(METAL_DIR)/register_map.txt > $(METAL_DIR)/equiv_rename.sed
	$(MAKE) --no-print-directory equiv SYNTH_DIR=$(METAL_DIR)/synth RTL_FILE_LIST=$(METAL_RTL)/files.f \
	    EQUIV_LAYOUT=$(METAL_DIR)/equiv_layout/6_final.odb EQUIV_HINTS=$(METAL_DIR)/synth/stages \
	    EQUIV_DIR=$(abspath $(METAL_DIR))/equiv EQUIV_RENAME=$(abspath $(METAL_DIR))/equiv_rename.sed

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

.PHONY: metal-pictures layout-picture

# The fix region: the used spares in red, framed and labelled with their
# cluster, the registers that the fix joins and the counters in blue, and
# the other spares in dark green. No other cell is drawn. The window of
# each grade holds its used spares, the joined registers and the spare
# clusters beside them.
METAL_AREA   ?= $(if $(filter $(DESIGN_NAME),$(SIGNOFF_NAME)),146 108 190 150,125 104 170 150)
METAL_JOINED  = u_regs.irq* u_regs.s_axil_rdata* u_status.overwritten_count* u_status.outside_count*

metal-pictures: $(METAL_DIR)/metal_fix.png
$(METAL_DIR)/metal_fix.png: $(METAL_DIR)/6_final.def $(METAL_USED) scripts/picture.tcl
	$(KIT_VIEWS) DEF_FILE=$< IMAGE_FILE=$@ IMAGE_WIDTH=600 IMAGE_AREA="$(METAL_AREA)" \
	    IMAGE_HIGHLIGHT="$$(awk '!/^#/ { printf "4=%s ", $$1 }' $(METAL_USED)) $(addprefix 7=,$(METAL_JOINED)) 5=spare_*" \
	    IMAGE_FRAME=4 IMAGE_LABEL='^spare_(c[0-9]+_r[0-9]+)_' HIDE_LAYERS="$(SPARE_HIDDEN)" \
	    HIDE_CONTROLS="Instances/StdCells/* Instances/Physical/*" QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_init -exit scripts/picture.tcl > $(@:.png=.log) 2>&1

# The whole routed layout, 600 pixels across for the README: the cells in
# green, the SRAM macros in blue and the keep-out in the dark red of its M4
# and M5 blockage, with the port pins marked on the die edges. Of the wires
# only the port nets on M4 and M5, the pin layers, are drawn. The window is
# the die with a margin for the markers.
LAYOUT_AREA   = -5 -5 236.768 159.440
LAYOUT_HIDDEN = M1 V1 M2 V2 M3 V3 V4 V5 M6 V6 M7 V7 M8 V8 M9

layout-picture: $(METAL_DIR)/layout.png
$(METAL_DIR)/layout.png: $(METAL_DIR)/6_final.def scripts/picture.tcl
	$(KIT_VIEWS) DEF_FILE=$< IMAGE_FILE=$@ IMAGE_WIDTH=600 IMAGE_AREA="$(LAYOUT_AREA)" \
	    IMAGE_HIGHLIGHT="7=*.u_ram 5=*" IMAGE_PORT_NETS=1 HIDE_LAYERS="$(LAYOUT_HIDDEN)" \
	    HIDE_CONTROLS=Misc/Instances/Blockages QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_init -exit scripts/picture.tcl > $(@:.png=.log) 2>&1

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The whole sign-off of the grade's fixed layout under its own configuration,
# with the own checks and the views taken from it (signoff_layout in the
# Makefile). Run with the grade's settings for the 1.1 GHz grade.
.PHONY: signoff-metal
METAL_CONFIG          = signoff/$(SIGNOFF_NAME)_metal.toml
METAL_VIEWS           = $(BUILD)/views_metal
METAL_SIGNOFF_OUT     = $(BUILD)/signoff_metal
METAL_SIGNOFF_EXTRACT = $(BUILD)/signoff_metal_parasitics
METAL_SIGNOFF_FILES   = $(METAL_SYNTH_NAMED) $(METAL_DIR)/design.json $(METAL_START)/6_final.def \
                        $(METAL_DIR)/6_final.def $(METAL_DIR)/6_final.gds $(METAL_DIR)/6_final.v
METAL_CHECKS          = check-metal-spares check-metal-chains check-metal-chains-bad metal-timing metal-equiv \
                        metal-exhaustive metal-exhaustive-bad

signoff-metal: override VIEWS = $(METAL_VIEWS)
signoff-metal: $(METAL_SIGNOFF_FILES)
	$(call signoff_layout,$(METAL_CONFIG),$(METAL_DIR),$(METAL_SIGNOFF_OUT),$(METAL_SIGNOFF_EXTRACT),$(METAL_CHECKS))

# ------------------------------------------------------------------------------
# Exhaustive comparison
# ------------------------------------------------------------------------------

# The register whose proof sign-off's equivalence check left undecided
# against a fresh synthesis that did not follow the layout synthesis's
# record (releases 1.4 and 1.4.1) is compared on every assignment of the
# inputs that its next state reads, against the reference built with the
# record. A register compared with its neighbour in the reference must
# differ.
.PHONY: metal-exhaustive metal-exhaustive-bad
METAL_EXHAUSTIVE ?= $(if $(filter $(DESIGN_NAME),$(SIGNOFF_NAME)),u_issue.k2_low[3][17])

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

# ------------------------------------------------------------------------------
# DRC windows
# ------------------------------------------------------------------------------

# The windows of the die that hold a wire of a changed net, and those of them
# that the DRC draws reached: the whole run's own draw and the further draws
# in $(METAL_DRC_DIR)/seedN (signoff run CONFIG --only drc --seed N).
.PHONY: metal-windows metal-drc-cover
METAL_WINDOWS = $(METAL_DIR)/changed_windows.txt
METAL_DRC_DIR ?= $(BUILD)/metal_drc

metal-windows: $(METAL_WINDOWS)
$(METAL_WINDOWS): $(METAL_DIR)/6_final.odb eco/metal_windows.tcl
	LAYOUT_FILE=$< REPORT_FILE=$(METAL_DIR)/metal_report.txt WINDOWS_FILE=$@ \
	    $(PNR_RUN) eco/metal_windows.tcl > $(METAL_DIR)/windows.log 2>&1 || { tail -3 $(METAL_DIR)/windows.log; exit 1; }
	@tail -1 $(METAL_DIR)/windows.log

# The further draws are listed in the order of their seeds' numbers.
metal-drc-cover: $(METAL_WINDOWS)
	$(PYTHON_EXE) scripts/drc_windows.py --need $(METAL_WINDOWS) $(METAL_SIGNOFF_OUT)/drc \
	    $$(ls -d $(METAL_DRC_DIR)/seed*/drc 2>/dev/null | sort -V)
