# ==============================================================================
# grade.mk    The 1.1 GHz speed grade, pontoon_cie_1100
# ==============================================================================

# The grade is laid out from the same RTL and flow settings as the 1.0 GHz
# grade, for a 909 ps core clock, with the same outline, pins and pin order.
# It has its own build folder and flow variant. Each target g1100-NAME runs
# this Makefile's target NAME again with the grade's settings, so that the
# rules of the 1.0 GHz grade serve both.

.PHONY: g1100-rtl signoff-1100 signoff-grade

GRADE_NAME      := $(DESIGN_NAME)_1100
GRADE_PERIOD_PS := 909
GRADE_BUILD     := build/g1100
GRADE_VARIANT   := g1100
GRADE_CONFIG    := flow/config.mk
GRADE_RESULTS   := $(GRADE_BUILD)/orfs/results/asap7/$(DESIGN_NAME)/$(GRADE_VARIANT)

# The grade's design description states its clocks.
GRADE_DESIGN    := $(GRADE_BUILD)/design.json

GRADE_SETTINGS = BUILD=$(GRADE_BUILD) CORE_PERIOD_PS=$(GRADE_PERIOD_PS) FLOW_VARIANT=$(GRADE_VARIANT) \
                 FLOW_CONFIG=$(GRADE_CONFIG) SIGNOFF_NAME=$(GRADE_NAME) \
                 CHECKS=$(GRADE_BUILD)/checks VIEWS=$(GRADE_BUILD)/views VIEWS_COMMITTED=views/$(GRADE_NAME)
GRADE_MAKE     = $(MAKE) --no-print-directory $(GRADE_SETTINGS)

g1100-rtl: $(GRADE_DESIGN)

$(GRADE_DESIGN): design.json scripts/grade_design.py
	@mkdir -p $(GRADE_BUILD)
	python3 scripts/grade_design.py $< $@ $(GRADE_PERIOD_PS) $(GRADE_CONFIG)

# Any other target of the flow, the checks or the views, for the grade
g1100-%: g1100-rtl
	$(GRADE_MAKE) $*

# ------------------------------------------------------------------------------
# Sign-off of the grade
# ------------------------------------------------------------------------------

# Run with the grade's settings: the whole sign-off of the grade's layout
# under its own configuration, with the own checks and the views taken from
# it (signoff_layout in the Makefile).
GRADE_SIGNOFF_FILES = $(SYNTH_NETLIST) $(GRADE_DESIGN) $(RESULTS)/6_final.def $(RESULTS)/6_final.gds \
                      $(RESULTS)/6_final.v

signoff-grade: $(GRADE_SIGNOFF_FILES)
	$(call signoff_layout,$(SIGNOFF_CONFIG),$(RESULTS),$(SIGNOFF_OUT),$(SIGNOFF_EXTRACT))

signoff-1100: g1100-rtl
	$(GRADE_MAKE) signoff-grade
