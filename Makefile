# ==============================================================================
# Makefile    Pontoon-CIE synthesis, layout and checks
# ==============================================================================

DESIGN_NAME   := pontoon_cie
LANES         ?= 2
THREADS       ?= 8

BUILD         := build/flow

# The speed grade's core clock period in ps, which every mode's constraints
# read (constraints/grade.sdc). The 1.0 GHz grade is the default; the 1.1 GHz
# grade's targets set 909 and a flow variant of their own (flow/grade.mk).
CORE_PERIOD_PS ?= 1000
export CORE_PERIOD_PS
FLOW_VARIANT  ?= base
FLOW_CONFIG   ?= flow/config.mk

# The sign-off configuration and locked limits of the grade, which the own
# checks and the views' reports read
SIGNOFF_NAME   ?= $(DESIGN_NAME)
SIGNOFF_CONFIG  = signoff/$(SIGNOFF_NAME).toml
LIMITS_CONFIG   = signoff/$(SIGNOFF_NAME).limits.toml
RTL_FILE_LIST ?= rtl/files.f
RTL_SOURCES    = $(shell sed -e 's/\#.*//' $(RTL_FILE_LIST) 2>/dev/null)

SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v
SYNTH_SDC     := constraints/synth.sdc

# DFFHQx4 has no scan twin, and the scan and clock gate cells are placed by
# the flow and the RTL alone.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

.PHONY: all synth floorplan place cts grt route final stage-timing route-pictures signoff signoff-timing \
        check-bumps check-bumps-bad ci-flow check-flow check-floorplan check-floorplan-bad \
        check-flow-bad equiv early timing picture clean-flow
all: place

# ------------------------------------------------------------------------------
# Layout flow
# ------------------------------------------------------------------------------

ORFS_WORK := $(CURDIR)/$(BUILD)/orfs
RESULTS   := $(ORFS_WORK)/results/asap7/$(DESIGN_NAME)/$(FLOW_VARIANT)

include tools/flow.mk
include tools/sim.mk
include tb/bench.mk
include scripts/integration.mk
include scripts/checks.mk
include scripts/views.mk
include tests/survivors/survivors.mk
include tests/trial/trial.mk
include tests/formal/formal.mk
include flow/spares.mk
include eco/metal.mk
include flow/grade.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) FLOW_VARIANT=$(FLOW_VARIANT) WORK_HOME=$(ORFS_WORK) \
       PROJECT_DIR=$(CURDIR) \
       NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE_CELLS)" $(ORFS_TOOL)

# Kit views as the flow resolves them, for the steps outside it
KIT_VARIABLES = PLATFORM_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES FAST_LIB_FILES
$(BUILD)/kit.mk: flow/config.mk $(FLOW_CONFIG) Makefile
	@mkdir -p $(BUILD)
	@for name in $(KIT_VARIABLES); do \
	  $(ORFS) print-$$name | sed -n "s/^$$name: /KIT_$$name = /p"; \
	done > $@.$$$$ && mv $@.$$$$ $@
-include $(BUILD)/kit.mk

KIT_VIEWS = PLATFORM_DIR="$(KIT_PLATFORM_DIR)" TECH_LEF="$(KIT_TECH_LEF)" \
            SC_LEF="$(KIT_SC_LEF) $(KIT_ADDITIONAL_LEFS)" ADDITIONAL_LEFS="" \
            LIB_FILES="$(KIT_SLOW_LIB_FILES)"

SDC_FILES       := $(wildcard constraints/*.sdc)
FLOORPLAN_HOOKS := flow/config.mk $(FLOW_CONFIG) flow/outline.tcl flow/floorplan.tcl flow/scan.tcl \
                   flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_HOOKS     := flow/scan_stitch.tcl flow/spares.tcl flow/pins_release.tcl views/pontoon_cie.lef
CTS_HOOKS       := flow/cts.tcl flow/post_cts.tcl
ROUTE_HOOKS     := flow/global_route.tcl
FINAL_HOOKS     := flow/final.tcl flow/post_final.tcl

synth: $(SYNTH_NETLIST)

# Synthesis settings that live outside its sources, rewritten only on change
$(SYNTH_DIR)/settings.txt: FORCE
	@mkdir -p $(SYNTH_DIR)
	@echo LANES=$(LANES) CORE_PERIOD_PS=$(CORE_PERIOD_PS) $(KIT_SLOW_LIB_FILES) $(KIT_SC_LEF) $(KIT_ADDITIONAL_LEFS) $(DONT_USE_CELLS) \
	    | cmp -s - $@ || echo LANES=$(LANES) CORE_PERIOD_PS=$(CORE_PERIOD_PS) $(KIT_SLOW_LIB_FILES) $(KIT_SC_LEF) $(KIT_ADDITIONAL_LEFS) \
	    $(DONT_USE_CELLS) > $@

floorplan: $(RESULTS)/2_floorplan.def
$(RESULTS)/2_floorplan.odb: $(SYNTH_NETLIST) $(SDC_FILES) $(FLOORPLAN_HOOKS)
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

place: $(RESULTS)/3_place.def
$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(PLACE_HOOKS)
	$(ORFS) do-place

# Hold in the test modes is repaired after the tree, each mode in a session
# of its own, on top of the flow's repair.
HOLD_MODES := shift capture

cts: $(RESULTS)/4_cts.def
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(CTS_HOOKS) flow/mode_hold.tcl
	$(ORFS) do-cts
	for mode in $(HOLD_MODES); do \
	  SLOW_LIB_FILES="$(KIT_SLOW_LIB_FILES)" FAST_LIB_FILES="$(KIT_FAST_LIB_FILES)" PLATFORM_DIR=$(KIT_PLATFORM_DIR) \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" DB_FILE=$@ SDC_FILE=constraints/$$mode.sdc \
	    $(PNR_RUN) flow/mode_hold.tcl > $(dir $(subst /results/,/logs/,$@))4_2_$${mode}_hold.log 2>&1 || exit 1; \
	  grep -E "^$$mode (before|after)" $(dir $(subst /results/,/logs/,$@))4_2_$${mode}_hold.log; \
	done

grt: $(RESULTS)/5_1_grt.def
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(ROUTE_HOOKS)
	$(ORFS) do-5_1_grt

route: $(RESULTS)/5_route.def
$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The final step writes its own DEF, without the routing blockages of the
# keep-out, ahead of extraction.
final: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb $(FINAL_HOOKS)
	$(ORFS) do-finish
$(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final.spef: $(RESULTS)/6_final.odb ;
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	$(ORFS) do-gds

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
	signoff run $(SIGNOFF_CONFIG) --early $(patsubst $(CURDIR)/%,%,$<) -j $(THREADS)

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

timing: $(RESULTS)/3_place.odb
	for mode in func shift capture flow; do \
	  $(KIT_VIEWS) DB_FILE=$< SDC_FILE=constraints/$$mode.sdc \
	    $(PNR_RUN) flow/report_timing.tcl > $(BUILD)/timing_$$mode.txt || exit 1; \
	  grep "setup WNS" $(BUILD)/timing_$$mode.txt; \
	done

# Timing repair on the placed database, reported beside the placed
# timing. The clock tree step repairs again from the unrepaired placement.
.PHONY: timing-repaired
timing-repaired: $(RESULTS)/3_place.odb
	$(ORFS) do-3_6_place_repair_timing > $(BUILD)/place_repair.log 2>&1
	$(KIT_VIEWS) DB_FILE=$(RESULTS)/3_6_place_repair_timing.odb SDC_FILE=constraints/func.sdc \
	    $(PNR_RUN) flow/report_timing.tcl > $(BUILD)/timing_func_repaired.txt
	grep "setup WNS" $(BUILD)/timing_func_repaired.txt

picture: $(BUILD)/place.png
$(BUILD)/place.png: $(RESULTS)/3_place.def scripts/picture.tcl
	$(KIT_VIEWS) DEF_FILE=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit scripts/picture.tcl > $(BUILD)/picture.log 2>&1

# Slack of every mode at both corners after the tree, global routing and
# extraction. Each mode reads its constraints in a session of its own.
MODES := func shift capture mbist

stage-timing: $(BUILD)/timing_4_cts.txt $(BUILD)/timing_5_1_grt.txt $(BUILD)/timing_6_final.txt

$(BUILD)/timing_4_cts.txt:    STAGE_PARASITICS = placement
$(BUILD)/timing_5_1_grt.txt:  STAGE_PARASITICS = global_route
$(BUILD)/timing_6_final.txt:  STAGE_PARASITICS = $(RESULTS)/6_final.spef
$(BUILD)/timing_6_final.txt:  $(RESULTS)/6_final.spef

$(BUILD)/timing_%.txt: $(RESULTS)/%.odb flow/report_modes.tcl $(SDC_FILES)
	mkdir -p $(BUILD)/timing_$*
	for mode in $(MODES); do \
	  SLOW_LIB_FILES="$(KIT_SLOW_LIB_FILES)" FAST_LIB_FILES="$(KIT_FAST_LIB_FILES)" PLATFORM_DIR=$(KIT_PLATFORM_DIR) \
	  DB_FILE=$< PARASITICS=$(STAGE_PARASITICS) SDC_FILE=constraints/$$mode.sdc REPORT_DIR=$(BUILD)/timing_$* \
	    $(PNR_RUN) flow/report_modes.tcl > $(BUILD)/timing_$*/$$mode.log 2>&1 || { tail $(BUILD)/timing_$*/$$mode.log; exit 1; }; \
	done
	grep -h "setup WNS" $(BUILD)/timing_$*/*.log > $@
	cat $@

# Routed layout, and the congestion map of the placement that global routing
# met, each from the layout's DEF
route-pictures: $(BUILD)/route.png $(BUILD)/route_grid.png $(BUILD)/congestion.png

# The routed picture leaves out the M8 and M9 grid, which covers the whole
# core; the second picture shows it.
$(BUILD)/route.png: $(RESULTS)/6_final.def scripts/picture.tcl
	$(KIT_VIEWS) DEF_FILE=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=0.2 HIDE_LAYERS="V7 M8 V8 M9" \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/picture.tcl > $(BUILD)/route_picture.log 2>&1

$(BUILD)/route_grid.png: $(RESULTS)/6_final.def scripts/picture.tcl
	$(KIT_VIEWS) DEF_FILE=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit scripts/picture.tcl > $(BUILD)/route_grid_picture.log 2>&1

$(BUILD)/congestion.png: $(RESULTS)/5_1_grt.def flow/congestion_picture.tcl
	$(KIT_VIEWS) DEF_FILE=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/congestion_picture.tcl > $(BUILD)/congestion_picture.log 2>&1

# The whole routed layout, 600 pixels across for the README: the cells in
# green, the SRAM macros in blue and the keep-out in the dark red of its M4
# and M5 blockage, with the port pins marked on the die edges. Of the wires
# only the port nets on M4 and M5, the pin layers, are drawn. The window is
# the die with a margin for the markers.
LAYOUT_AREA   = -5 -5 236.768 159.440
LAYOUT_HIDDEN = M1 V1 M2 V2 M3 V3 V4 V5 M6 V6 M7 V7 M8 V8 M9

.PHONY: layout-picture
layout-picture: $(BUILD)/layout.png
$(BUILD)/layout.png: $(RESULTS)/6_final.def scripts/picture.tcl
	$(KIT_VIEWS) DEF_FILE=$< IMAGE_FILE=$@ IMAGE_WIDTH=600 IMAGE_AREA="$(LAYOUT_AREA)" \
	    IMAGE_HIGHLIGHT="7=*.u_ram 5=*" IMAGE_PORT_NETS=1 HIDE_LAYERS="$(LAYOUT_HIDDEN)" \
	    HIDE_CONTROLS=Misc/Instances/Blockages QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_init -exit scripts/picture.tcl > $(@:.png=.log) 2>&1

clean-flow:
	rm -rf $(BUILD)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The project's own checks of the targets that the sign-off command leaves out
SIGNOFF_CHECKS ?= check-bumps check-scan check-netlist-bist check-vt check-skew check-shift-ir margins check-spares
# --record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS  ?=

# make signoff signs off the layout of each speed grade from one checkout,
# one whole run after the other, and fails if either fails: make
# signoff-1000 the 1.0 GHz grade's and make signoff-1100 the 1.1 GHz
# grade's (flow/grade.mk), each under its own configuration, with the own
# checks and the hand-off views taken from it.
SIGNOFF_TARGETS := signoff-1000 signoff-1100
SIGNOFF_OUT      = $(BUILD)/signoff
SIGNOFF_EXTRACT  = $(BUILD)/signoff_parasitics
LAYOUT_FILES     = $(SYNTH_NETLIST) $(RESULTS)/6_final.def $(RESULTS)/6_final.gds $(RESULTS)/6_final.v

# $(call signoff_layout,CONFIG,LAYOUT,OUT,EXTRACT,EXTRA_CHECKS)
# Sign-off's extraction runs first and alone, and the hand-off views are
# built from it, so that the whole run's rebuilt check compares the committed
# views with those of this layout. Then come the whole run, the own checks,
# and the views' reports and checks. All run even after a failure. The
# verdict is the whole run's last line.
VIEWS_JOBS ?= 4

define signoff_layout
	mkdir -p $(BUILD)
	signoff run $(1) -D build=$(BUILD) -j $(THREADS) --only parasitics \
	    --out $(4) > $(4).log 2>&1; \
	$(MAKE) --no-print-directory -j $(VIEWS_JOBS) view-files BUILD=$(BUILD) VIEWS=$(VIEWS) VIEWS_LAYOUT=$(2) \
	    VIEWS_PARASITICS=$(4)/parasitics > $(BUILD)/view_files.log 2>&1; \
	signoff run $(1) -D build=$(BUILD) -j $(THREADS) --out $(3) $(SIGNOFF_FLAGS) \
	    > $(3).log 2>&1; echo $$? > $(3).status
	tail -1 $(3).log | tee $(3)_verdict.txt
	status=$$(cat $(3).status); \
	for check in $(SIGNOFF_CHECKS) $(5); do \
	  $(MAKE) --no-print-directory $$check BUILD=$(BUILD) THREADS=$(THREADS) \
	      CHECK_LAYOUT=$(2)/6_final.odb BIST_NETLIST=$(2)/6_final.v BUMPS_DEF=$(2)/6_final.def \
	      WORKLOAD_REPORT=$(3)/report.json SKEW_SPEF_DIR=$(3)/parasitics \
	      MARGINS_SPEF_DIR=$(3)/parasitics BUMPS_CONFIG=$(1) || status=1; \
	done; \
	for target in views check-views; do \
	  $(MAKE) --no-print-directory -j $(VIEWS_JOBS) $$target BUILD=$(BUILD) VIEWS=$(VIEWS) VIEWS_LAYOUT=$(2) \
	      VIEWS_SIGNOFF=$(3) VIEWS_PARASITICS=$(4)/parasitics || status=1; \
	done; \
	diff -q -I '^\*DATE' $(4)/parasitics/SS.spef $(3)/parasitics/SS.spef > /dev/null || \
	    { echo "FAIL  the whole run's SS extraction differs from the one the views were built from"; status=1; }; \
	exit $$status
endef

.PHONY: signoff-1000

signoff:
	@status=0; \
	for target in $(SIGNOFF_TARGETS); do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

signoff-1000: $(LAYOUT_FILES)
	$(call signoff_layout,$(SIGNOFF_CONFIG),$(RESULTS),$(SIGNOFF_OUT),$(SIGNOFF_EXTRACT))

# Further DRC draws of the final layout (signoff run CONFIG --only drc --seed
# N, seeds DRC_SEEDS, each in $(BUILD)/drc_seedN), and the die windows that
# the whole run's own draw and these further draws reached, in the order of
# the seeds' numbers
DRC_SEEDS ?= 2 3 4 5 6

.PHONY: drc-draws drc-cover
drc-draws: $(LAYOUT_FILES)
	for seed in $(DRC_SEEDS); do \
	  signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --only drc --seed $$seed -j $(THREADS) \
	      --out $(BUILD)/drc_seed$$seed > $(BUILD)/drc_seed$$seed.log 2>&1; \
	  tail -1 $(BUILD)/drc_seed$$seed.log; \
	  grep -q "^PASS  drc" $(BUILD)/drc_seed$$seed.log || exit 1; \
	done

drc-cover:
	$(PYTHON_EXE) scripts/drc_windows.py $(SIGNOFF_OUT)/drc $$(ls -d $(BUILD)/drc_seed*/drc 2>/dev/null | sort -V)

# The bump feed points of the sign-off configuration must be those that the
# final layout's M9 straps give, or the drop analysis reads a stale grid.
BUMPS_CONFIG ?= $(SIGNOFF_CONFIG)
NUMBERS       = grep -oE '[0-9]+\.[0-9]+'

BUMPS_DEF    ?= $(RESULTS)/6_final.def

check-bumps: $(BUMPS_DEF) flow/bump_sources.tcl
	mkdir -p $(BUILD)
	$(KIT_VIEWS) DEF_FILE=$< $(PNR_RUN) flow/bump_sources.tcl > $(BUILD)/bump_sources.log 2>&1 || \
	    { tail $(BUILD)/bump_sources.log; exit 1; }
	grep "^sources\." $(BUILD)/bump_sources.log | $(NUMBERS) > $(BUILD)/bump_sources.layout
	sed -n '/^\[power\]/,$$p' $(BUMPS_CONFIG) | sed -n '/^sources\./,$$p' | $(NUMBERS) > $(BUILD)/bump_sources.config
	@if test -s $(BUILD)/bump_sources.layout && \
	    diff $(BUILD)/bump_sources.config $(BUILD)/bump_sources.layout > /dev/null; then \
	  echo "pass  bump feed points in $(BUMPS_CONFIG) match the final layout"; \
	else \
	  echo "FAIL  bump feed points in $(BUMPS_CONFIG) differ from the final layout, which gives:"; \
	  grep -E "^(sources|Farthest)" $(BUILD)/bump_sources.log; exit 1; \
	fi

# A configuration with one VSS point moved off its strap must fail.
check-bumps-bad:
	$(MAKE) --no-print-directory check-bumps BUMPS_CONFIG=tests/cases/bumps_bad.toml > $(BUILD)/check_bumps_bad.txt 2>&1; \
	status=$$?; cat $(BUILD)/check_bumps_bad.txt; \
	test $$status -ne 0 && grep -q "^FAIL  bump feed points" $(BUILD)/check_bumps_bad.txt

# Timing and electrical checks alone, between layouts
signoff-timing: $(LAYOUT_FILES)
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(THREADS) --only slack,electrical \
	    --out $(BUILD)/signoff_timing

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The test command of the project. Sign-off judges the lock, the design
# description, the bench, its coverage and its mutants; the flow runs
# through global placement with its checks, equivalence and the early
# sign-off; each own check is also shown rejecting its bad input.
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-lane-sim ci-lane-config ci-lane-flow ci-lane-grade signoff-ci signoff-ci-1100 ci-checks

# Four lanes run side by side, each step after the other within its lane:
# the sign-off checks of the sources, those of the 1.1 GHz configuration on
# fewer threads with every run of the testbench in the simulator and the
# bad cases of the simulation checks, the 1.0 GHz
# grade's flow with its checks, and the 1.1 GHz grade's flow with its
# checks. Every step prints its time, and make prints a lane's output as one
# block when the lane ends.
CI_SIM_STEPS     := signoff-ci
CI_CONFIG_STEPS  := signoff-ci-1100 bench bench-scan-en-bad
CI_FLOW_STEPS    := synth place check-flow check-floorplan equiv early ci-checks check-spares-bad \
                    check-metal-spares-bad check-floorplan-bad check-flow-bad
CI_GRADE_STEPS   := g1100-synth g1100-place g1100-check-floorplan g1100-check-spares-bad g1100-early g1100-equiv
CI_CONFIG_THREADS = 4

# $(call ci_steps,STEPS,SETTINGS)
define ci_steps
	@for step in $(1); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory -j1 $$step $(2) || \
	      { echo "CI step $$step FAILED after $$(( $$(date +%s) - start )) s"; exit 1; }; \
	  echo "CI step $$step passed in $$(( $$(date +%s) - start )) s"; \
	done
endef

ci:
	@$(MAKE) --no-print-directory -j 4 --output-sync=recurse ci-lane-sim ci-lane-config ci-lane-flow ci-lane-grade

ci-lane-sim:
	$(call ci_steps,$(CI_SIM_STEPS))

ci-lane-config:
	$(call ci_steps,$(CI_CONFIG_STEPS),THREADS=$(CI_CONFIG_THREADS))

ci-lane-flow:
	$(call ci_steps,$(CI_FLOW_STEPS))

ci-lane-grade:
	$(call ci_steps,$(CI_GRADE_STEPS))

# The scan flush and the Vt count run on the placed layout in CI.
ci-checks: $(RESULTS)/3_place.odb
	$(MAKE) --no-print-directory check-scan check-vt check-scan-bad check-vt-bad \
	    CHECK_LAYOUT=$(RESULTS)/3_place.odb

signoff-ci:
	signoff run signoff/$(DESIGN_NAME).toml --only $(SIGNOFF_CI_CHECKS) -j $(THREADS) --out $(BUILD)/signoff-ci

# The 1.1 GHz grade's configuration runs the lock, design and bench checks
# on its own design description, whose runs apply the grade's clocks. Its
# early sign-off runs on its placed database (g1100-early).
signoff-ci-1100: g1100-rtl
	signoff run signoff/$(GRADE_NAME).toml -D build=$(GRADE_BUILD) --only lock,design,bench -j $(THREADS) \
	    --out $(GRADE_BUILD)/signoff-ci
