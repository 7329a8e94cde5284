# ==============================================================================
# views.mk    Hand-off views of the final layout and their checks
# ==============================================================================

.PHONY: views view-files views-reports views-update check-views check-views-bad

VIEWS         ?= $(BUILD)/views
VIEW          := $(VIEWS)/$(DESIGN_NAME)
VIEW_REPORTS  := $(VIEWS)/reports
VIEW_LOGS     := $(VIEWS)/logs

# The final layout, the sign-off run and the own checks that the views and
# reports are taken from. Each may point at another build.
VIEWS_LAYOUT  ?= $(RESULTS)
VIEWS_SIGNOFF ?= $(BUILD)/signoff
VIEWS_CHECKS  ?= $(CHECKS)

VIEW_MODES    := func shift
VIEW_CORNERS  := SS FF
SDC_MODES     := func shift capture mbist

VIEW_MODELS    = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW)_$(mode)_$(corner).lib))
VIEW_FILES     = $(VIEW).gds $(VIEW).lef $(VIEW).v $(VIEW)_physical.v $(VIEW_MODELS) \
                 $(foreach corner,$(VIEW_CORNERS),$(VIEW)_$(corner).spef) \
                 $(foreach mode,$(SDC_MODES),$(VIEW)_$(mode).sdc) \
                 $(VIEW)_scan_chains.txt $(VIEWS)/sources.txt

# Parasitics of each corner: sign-off's own extraction once there is one,
# else the flow's. make signoff extracts first, in a run of its own.
VIEWS_PARASITICS ?= $(VIEWS_SIGNOFF)/parasitics
VIEWS_SPEF_SS  = $(firstword $(wildcard $(VIEWS_PARASITICS)/SS.spef) $(VIEWS_LAYOUT)/6_final.spef)
VIEWS_SPEF_FF  = $(firstword $(wildcard $(VIEWS_PARASITICS)/FF.spef) $(VIEWS_LAYOUT)/6_final.spef)
VIEWS_SPEF_TT  = $(firstword $(wildcard $(VIEWS_PARASITICS)/TT.spef) $(VIEWS_LAYOUT)/6_final.spef)

VIEW_SDC_INPUTS = constraints/environment.sdc constraints/ports.sdc
VIEW_LAYOUT_DB  = $(VIEWS_LAYOUT)/6_final.odb

# Mode and corner of a view named NAME_MODE_CORNER
view_mode   = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))

views: view-files views-reports
view-files: $(VIEW_FILES)

# ------------------------------------------------------------------------------
# Layout, abstract and netlists
# ------------------------------------------------------------------------------

$(VIEW).gds: $(VIEWS_LAYOUT)/6_final.gds
	@mkdir -p $(VIEW_LOGS)
	cp $< $@

$(VIEW).lef: $(VIEW_LAYOUT_DB) flow/views_lef.tcl flow/views_header.tcl
	@mkdir -p $(VIEW_LOGS)
	@echo "Abstract $@"
	@LAYOUT_FILE=$< LEF_FILE=$@ $(PNR_RUN) flow/views_lef.tcl > $(VIEW_LOGS)/lef.log 2>&1 || { tail $(VIEW_LOGS)/lef.log; exit 1; }
	grep -E "^Obstruction" $(VIEW_LOGS)/lef.log

$(VIEW).v $(VIEW)_physical.v &: $(VIEW_LAYOUT_DB) flow/views_netlist.tcl flow/views_header.tcl
	@mkdir -p $(VIEW_LOGS)
	@echo "Netlists $(VIEW).v $(VIEW)_physical.v"
	@LAYOUT_FILE=$< NETLIST_FILE=$(VIEW).v PHYSICAL_NETLIST_FILE=$(VIEW)_physical.v \
	    $(PNR_RUN) flow/views_netlist.tcl > $(VIEW_LOGS)/netlist.log 2>&1 || { tail $(VIEW_LOGS)/netlist.log; exit 1; }

# ------------------------------------------------------------------------------
# Timing models and mode constraints
# ------------------------------------------------------------------------------

# Each model is written in a session of its own with one corner loaded, from
# the mode's constraints without the port environment.
$(VIEW)_%.lib: $(VIEW_LAYOUT_DB) $(VIEWS_SPEF_SS) $(VIEWS_SPEF_FF) flow/views_model.tcl flow/views_header.tcl \
               constraints/views/func.sdc constraints/views/shift.sdc constraints/func.sdc constraints/shift.sdc \
               $(VIEW_SDC_INPUTS)
	@mkdir -p $(VIEW_LOGS)
	@echo "Timing model $@"
	@LIB_FILES="$(LIB_FILES_$(call view_corner,$*))" SPEF_FILE=$(VIEWS_SPEF_$(call view_corner,$*)) \
	MODE=$(call view_mode,$*) CORNER=$(call view_corner,$*) LAYOUT_FILE=$(VIEW_LAYOUT_DB) \
	SDC_FILE=constraints/views/$(call view_mode,$*).sdc MODEL_FILE=$@ \
	    $(PNR_RUN) flow/views_model.tcl > $(VIEW_LOGS)/model_$*.log 2>&1 || { tail $(VIEW_LOGS)/model_$*.log; exit 1; }
	@grep -E "setup WNS" $(VIEW_LOGS)/model_$*.log

# The constraints of each mode as the timer holds them at SS, for the top
$(VIEW)_%.sdc: $(VIEW_LAYOUT_DB) $(VIEWS_SPEF_SS) flow/views_model.tcl flow/views_header.tcl \
               constraints/views/%.sdc constraints/%.sdc constraints/func.sdc $(VIEW_SDC_INPUTS)
	@mkdir -p $(VIEW_LOGS)
	@echo "Constraints $@"
	@LIB_FILES="$(LIB_FILES_SS)" SPEF_FILE=$(VIEWS_SPEF_SS) MODE=$* CORNER=SS LAYOUT_FILE=$(VIEW_LAYOUT_DB) \
	SDC_FILE=constraints/views/$*.sdc SDC_OUT=$@ \
	    $(PNR_RUN) flow/views_model.tcl > $(VIEW_LOGS)/sdc_$*.log 2>&1 || { tail $(VIEW_LOGS)/sdc_$*.log; exit 1; }

# ------------------------------------------------------------------------------
# Parasitics and scan chains
# ------------------------------------------------------------------------------

$(VIEW)_SS.spef: $(VIEWS_SPEF_SS)
	@mkdir -p $(VIEW_LOGS)
	cp $< $@

$(VIEW)_FF.spef: $(VIEWS_SPEF_FF)
	@mkdir -p $(VIEW_LOGS)
	cp $< $@

# The order is traced in the final netlist and must equal the listing that
# the stitching left.
$(VIEW)_scan_chains.txt: $(VIEW_LAYOUT_DB) $(VIEWS_LAYOUT)/scan_chains.txt scripts/scan_shift.tcl
	@mkdir -p $(VIEW_LOGS)
	@echo "Scan chain order $@"
	@LAYOUT_FILE=$< CHAIN_FILE=$(VIEWS_LAYOUT)/scan_chains.txt TABLE_FILE=$(VIEW_LOGS)/scan_table.txt ORDER_FILE=$@ \
	    $(PNR_RUN) scripts/scan_shift.tcl > $(VIEW_LOGS)/scan.log 2>&1 || { grep -E "traced|rror" $(VIEW_LOGS)/scan.log; exit 1; }
	@if grep -q "differs from the listing" $(VIEW_LOGS)/scan.log; then \
	  grep "differs" $(VIEW_LOGS)/scan.log; rm -f $@; exit 1; \
	fi

$(VIEWS)/sources.txt: $(filter-out $(VIEWS)/sources.txt,$(VIEW_FILES))
	@{ echo "layout      $(VIEWS_LAYOUT)/6_final.odb"; \
	  echo "parasitics  SS $(VIEWS_SPEF_SS)"; \
	  echo "parasitics  FF $(VIEWS_SPEF_FF)"; } > $@
	@cat $@

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

VIEW_PORT_REPORTS = $(foreach mode,$(SDC_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_REPORTS)/timing/$(mode)_$(corner)_ports.txt))

views-reports: $(VIEW_REPORTS)/timing/summary.txt $(VIEW_PORT_REPORTS) \
               $(VIEW_REPORTS)/ir/summary.txt $(VIEW_REPORTS)/power/summary.txt $(VIEW_REPORTS)/power/shift.txt

VIEW_REPORT_RUN = SIGNOFF_DIR=$(VIEWS_SIGNOFF) CHECKS_DIR=$(VIEWS_CHECKS) LIMITS_FILE=$(LIMITS_CONFIG) \
                  CONFIG_FILE=$(SIGNOFF_CONFIG) LEF_FILE=$(VIEW).lef LAYOUT_DEF=$(VIEWS_LAYOUT)/6_final.def \
                  tclsh scripts/views_reports.tcl

$(VIEW_REPORTS)/timing/summary.txt: $(VIEWS_SIGNOFF)/report.json scripts/views_reports.tcl
	@REPORT_DIR=$(@D) $(VIEW_REPORT_RUN) timing

$(VIEW_REPORTS)/ir/summary.txt: $(VIEWS_SIGNOFF)/report.json $(VIEWS_CHECKS)/shift_ir/power.log $(VIEW).lef \
                                scripts/views_reports.tcl
	@REPORT_DIR=$(@D) $(VIEW_REPORT_RUN) ir

$(VIEW_REPORTS)/power/summary.txt: $(VIEWS_SIGNOFF)/report.json $(VIEWS_CHECKS)/shift_ir/power.log \
                                   $(VIEW_REPORTS)/power/shift.txt scripts/views_reports.tcl
	@REPORT_DIR=$(@D) $(VIEW_REPORT_RUN) power

# Shift power by group is not among the own check's figures. It is computed
# from the same activity on the sign-off run's typical parasitics.
$(VIEW_REPORTS)/power/shift.txt: $(VIEW_LAYOUT_DB) $(VIEWS_SPEF_TT) $(VIEWS_CHECKS)/shift_ir/shift.vcd \
                                 flow/views_shift_power.tcl constraints/shift.sdc $(VIEW_SDC_INPUTS)
	@mkdir -p $(dir $@) $(VIEW_LOGS)
	@echo "Shift power $@"
	@LIB_FILES="$(LIB_FILES_TT)" SPEF_FILE=$(VIEWS_SPEF_TT) LAYOUT_FILE=$(VIEW_LAYOUT_DB) SDC_FILE=constraints/shift.sdc \
	VCD_FILE=$(VIEWS_CHECKS)/shift_ir/shift.vcd VCD_SCOPE=scan_shift_tb/dut LIMITS_FILE=$(LIMITS_CONFIG) \
	REPORT_FILE=$@ $(PNR_RUN) flow/views_shift_power.tcl > $(VIEW_LOGS)/shift_power.log 2>&1 || \
	    { tail $(VIEW_LOGS)/shift_power.log; exit 1; }

# Interface slack and port register latency are not among sign-off's
# reports. Each mode and corner is timed in a session of its own on the
# sign-off run's parasitics, with the mode's constraints as sign-off reads
# them.
$(VIEW_REPORTS)/timing/%_ports.txt: $(VIEW_LAYOUT_DB) $(VIEWS_SPEF_SS) $(VIEWS_SPEF_FF) flow/views_ports.tcl \
                                    $(wildcard constraints/*.sdc)
	@mkdir -p $(dir $@) $(VIEW_LOGS)
	@echo "Interfaces $@"
	@LIB_FILES="$(LIB_FILES_$(call view_corner,$*))" SPEF_FILE=$(VIEWS_SPEF_$(call view_corner,$*)) \
	MODE=$(call view_mode,$*) CORNER=$(call view_corner,$*) LAYOUT_FILE=$(VIEW_LAYOUT_DB) \
	SDC_FILE=constraints/$(call view_mode,$*).sdc REPORT_FILE=$@ \
	    $(PNR_RUN) flow/views_ports.tcl > $(VIEW_LOGS)/ports_$*.log 2>&1 || { tail $(VIEW_LOGS)/ports_$*.log; exit 1; }

# ------------------------------------------------------------------------------
# Committed copies
# ------------------------------------------------------------------------------

# The timing models of each grade's layout are kept in views/ (1.0 GHz) and
# views/pontoon_cie_1100 (1.1 GHz), where sign-off's rebuilt check compares
# them with those just built (make views-update VIEWS_COMMITTED=FOLDER after
# the grade's sign-off target). The abstract views/pontoon_cie.lef is release
# 1.4's, which the top places either grade from. It is never written again:
# the rebuilt check holds each grade's new abstract to it byte for byte.
VIEWS_COMMITTED ?= views

views-update: $(VIEW_MODELS)
	mkdir -p $(VIEWS_COMMITTED)
	cp $^ $(VIEWS_COMMITTED)/

# ------------------------------------------------------------------------------
# Checks of the views
# ------------------------------------------------------------------------------

VIEW_CHECKS := $(VIEWS)/checks

# A model's port arcs may differ from flat timing by 5 ps, half the hold
# uncertainty of every clock, so that a model error can take at most half of
# the margin that the top keeps for hold. The ports carry the 10 fF load of
# the mode's environment.
ARC_TOLERANCE ?= 5
PROBE_LOAD    ?= 10

# $(call lef_check,LEF,REPORT)
lef_check = LEF_FILE=$(1) DEF_FILE=$(VIEWS_LAYOUT)/6_final.def REPORT_FILE=$(2) \
            CONFIG_FILE=$(SIGNOFF_CONFIG) SIGNAL_LAYERS="M1 M2 M3 M4 M5 M6 M7" OBSTRUCTION_PCT=90 \
            tclsh scripts/check_views_lef.tcl

# $(call arc_check,MODEL,MODE_CORNER,REPORT)
arc_check = MODEL_FILE=$(1) MODE=$(call view_mode,$(2)) CORNER=$(call view_corner,$(2)) \
            TABLE_FILE=$(VIEW_CHECKS)/flat_$(2).txt WRAPPER_FILE=$(VIEW_CHECKS)/wrapper_$(2).v \
            REPORT_FILE=$(3) ARC_TOLERANCE=$(ARC_TOLERANCE) PROBE_LOAD=$(PROBE_LOAD) \
            $(PNR_RUN) flow/views_arcs.tcl

# Flat port timing of the final layout at each corner, against the clocks
# that each model relates its arcs to
$(VIEW_CHECKS)/flat_%.txt: $(VIEW)_%.lib $(VIEW_LAYOUT_DB) $(VIEWS_SPEF_SS) $(VIEWS_SPEF_FF) flow/views_flat.tcl
	@mkdir -p $(VIEW_CHECKS)
	@echo "Flat port timing $@"
	@LIB_FILES="$(LIB_FILES_$(call view_corner,$*))" SPEF_FILE=$(VIEWS_SPEF_$(call view_corner,$*)) \
	LAYOUT_FILE=$(VIEW_LAYOUT_DB) SDC_FILE=constraints/views/$(call view_mode,$*).sdc MODEL_FILE=$< \
	TABLE_FILE=$@ WRAPPER_FILE=$(VIEW_CHECKS)/wrapper_$*.v PROBE_LOAD=$(PROBE_LOAD) \
	    $(PNR_RUN) flow/views_flat.tcl > $(VIEW_CHECKS)/flat_$*.log 2>&1 || { tail $(VIEW_CHECKS)/flat_$*.log; exit 1; }

VIEW_ARCS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))

# Every comparison runs, and the target fails at the end if any failed.
check-views: $(VIEW).lef $(VIEW_MODELS) $(foreach arc,$(VIEW_ARCS),$(VIEW_CHECKS)/flat_$(arc).txt)
	@status=0; \
	echo "Abstract against the final DEF"; \
	$(call lef_check,$(VIEW).lef,$(VIEW_CHECKS)/lef.txt) || status=1; \
	echo "Timing models against flat timing, within $(ARC_TOLERANCE) ps"; \
	$(foreach arc,$(VIEW_ARCS), \
	  $(call arc_check,$(VIEW)_$(arc).lib,$(arc),$(VIEW_CHECKS)/arcs_$(arc).txt) > $(VIEW_CHECKS)/arcs_$(arc).log 2>&1 || status=1; \
	  grep -E "^(pass|FAIL) |rror" $(VIEW_CHECKS)/arcs_$(arc).log;) \
	grep -h -E "FAIL|note" $(foreach arc,$(VIEW_ARCS),$(VIEW_CHECKS)/arcs_$(arc).txt) | cut -c1-140 || true; \
	exit $$status

# One pin of the abstract moved along its edge, and one setup arc of the
# functional model at SS made 20 ps longer
VIEW_BAD := $(VIEWS)/bad

check-views-bad: $(VIEW).lef $(VIEW)_func_SS.lib $(VIEW_CHECKS)/flat_func_SS.txt
	@mkdir -p $(VIEW_BAD)
	@LEF_FILE=$(VIEW).lef BAD_LEF_FILE=$(VIEW_BAD)/$(DESIGN_NAME).lef \
	MODEL_FILE=$(VIEW)_func_SS.lib BAD_MODEL_FILE=$(VIEW_BAD)/$(DESIGN_NAME)_func_SS.lib \
	    tclsh tests/cases/views_bad.tcl
	@$(call lef_check,$(VIEW_BAD)/$(DESIGN_NAME).lef,$(VIEW_BAD)/lef.txt) > $(VIEW_BAD)/lef.log 2>&1; \
	status=$$?; grep -E "^(FAIL|[0-9]+ rules)" $(VIEW_BAD)/lef.log; \
	test $$status -eq 1 && grep -q "^FAIL  pin s_axis_pix_tdata\[0\]:" $(VIEW_BAD)/lef.log
	@$(call arc_check,$(VIEW_BAD)/$(DESIGN_NAME)_func_SS.lib,func_SS,$(VIEW_BAD)/arcs.txt) > $(VIEW_BAD)/arcs.log 2>&1; \
	status=$$?; grep -E "^(pass|FAIL) " $(VIEW_BAD)/arcs.log; grep "FAIL$$" $(VIEW_BAD)/arcs.txt; \
	test $$status -eq 1 && grep -q "^s_axis_pix_tdata\[0\] .*FAIL$$" $(VIEW_BAD)/arcs.txt
