# ==============================================================================
# grade.mk    The 1.1 GHz speed grade, pontoon_cie_1100
# ==============================================================================

# The grade is release 1.1's function, the frozen RTL with the tie patch of
# eco/, laid out again for a 909 ps core clock with release 1.1's outline,
# pins and pin order. It has its own build folder and flow variant. Each
# target g1100-NAME runs this Makefile's target NAME again with the grade's
# settings, so that the rules of the 1.0 GHz grade serve both.

.PHONY: g1100-rtl signoff-1100 signoff-grade signoff-1100-spare signoff-1100-metal

GRADE_NAME      := $(DESIGN_NAME)_1100
GRADE_PERIOD_PS := 909
GRADE_BUILD     := build/g1100
GRADE_VARIANT   := g1100
GRADE_CONFIG    := flow/config_1100.mk
GRADE_RESULTS   := $(GRADE_BUILD)/orfs/results/asap7/$(DESIGN_NAME)/$(GRADE_VARIANT)

# The patched copy of the sources, as make eco-rtl writes it in the grade's
# folder, and the grade's design description, which states its clocks
GRADE_SRC       := $(GRADE_BUILD)/eco/src
GRADE_DESIGN    := $(GRADE_BUILD)/design.json

# The grade's layout is signed off against release 1.1's final layout for
# its ports, pins, pin order and outline.
RELEASE_BUILD   := build/flow
RELEASE_LAYOUT  := $(RELEASE_BUILD)/eco/6_final.def

GRADE_SETTINGS = BUILD=$(GRADE_BUILD) CORE_PERIOD_PS=$(GRADE_PERIOD_PS) FLOW_VARIANT=$(GRADE_VARIANT) \
                 FLOW_CONFIG=$(GRADE_CONFIG) RTL_FILE_LIST=$(GRADE_SRC)/rtl/files.f SIGNOFF_NAME=$(GRADE_NAME) \
                 CHECKS=$(GRADE_BUILD)/checks VIEWS=$(GRADE_BUILD)/views VIEWS_COMMITTED=views/$(GRADE_NAME) \
                 CAPTURE_HOLD_SCAN_EN=free GRADE_PLACE_HOOKS="flow/pins_release.tcl views/pontoon_cie.lef"
GRADE_MAKE     = $(MAKE) --no-print-directory $(GRADE_SETTINGS)

# The patched copy and the grade's design description
g1100-rtl:
	$(GRADE_MAKE) eco-rtl $(GRADE_DESIGN)

$(GRADE_DESIGN): $(GRADE_SRC)/design.json scripts/grade_design.py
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

signoff-1100: $(RELEASE_LAYOUT) g1100-rtl
	$(GRADE_MAKE) signoff-grade

# The grade's shipping layout: release 1.2's layout with spare cells added,
# signed off under its own configuration (eco/spare.mk)
signoff-1100-spare: g1100-rtl
	$(GRADE_MAKE) signoff-spare

# The grade's shipping layout of release 1.4: the spare layout with the
# counter-saturation fix joined from its spares (eco/metal.mk)
signoff-1100-metal: g1100-rtl
	$(GRADE_MAKE) signoff-metal
