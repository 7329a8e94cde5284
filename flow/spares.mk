# ==============================================================================
# spares.mk    Spare cell checks and map of the layout
# ==============================================================================

.PHONY: check-spares check-spares-bad spare-pictures

SPARE_DIR = $(BUILD)/spares

# ------------------------------------------------------------------------------
# Spare check
# ------------------------------------------------------------------------------

# The floorplan check with its spare rules, on the final layout unless
# another is given. It reads the database, since only the database carries
# dont_touch. A layout other than 6_final is judged as placed.
SPARE_CHECK_LAYOUT ?= $(RESULTS)/6_final.odb
SPARE_CHECK_STAGE   = $(if $(findstring 6_final,$(notdir $(1))),final,placed)
SPARE_CHECK_RUN     = $(KIT_VIEWS) FLOW_CONFIG=flow/config.mk SPARE_CHECK=1

check-spares: $(SPARE_CHECK_LAYOUT)
	$(SPARE_CHECK_RUN) FLOORPLAN_STAGE=$(call SPARE_CHECK_STAGE,$<) LAYOUT_FILE=$< PENDING_FILE=$(PENDING_FILE) \
	    $(PNR_RUN) scripts/check_floorplan.tcl

# The placed layout must pass as a DEF and as a database. One bad copy lacks
# spare_c05_r05_nand2_1 and has a combinational spare without dont_touch,
# the other has a floating spare input. Each must fail by its rules, not by
# a crash.
SPARE_BAD_DIR = $(SPARE_DIR)/bad

check-spares-bad: $(RESULTS)/3_place.odb $(RESULTS)/3_place.def
	@mkdir -p $(SPARE_BAD_DIR)
	@for layout in $(RESULTS)/3_place.def $(RESULTS)/3_place.odb; do \
	  report=$(SPARE_BAD_DIR)/good_$${layout##*.}.txt; \
	  $(SPARE_CHECK_RUN) FLOORPLAN_STAGE=placed LAYOUT_FILE=$$layout PENDING_FILE=$(PENDING_FILE) \
	      $(PNR_RUN) scripts/check_floorplan.tcl > $$report 2>&1 || \
	      { grep -E "^(FAIL|Error)" $$report; exit 1; }; \
	  echo "$$layout"; grep -E "^(pass|note) +spare_|rules failed" $$report; \
	done
	@for fault in removed floating; do \
	  LAYOUT_FILE=$(RESULTS)/3_place.odb SPARE_FAULT=$$fault BAD_LAYOUT_FILE=$(SPARE_BAD_DIR)/$$fault.odb \
	      $(PNR_RUN) tests/cases/spare_bad.tcl > $(SPARE_BAD_DIR)/$$fault.log 2>&1 || \
	      { tail -3 $(SPARE_BAD_DIR)/$$fault.log; exit 1; }; \
	  report=$(SPARE_BAD_DIR)/check_$$fault.txt; \
	  $(SPARE_CHECK_RUN) FLOORPLAN_STAGE=placed LAYOUT_FILE=$(SPARE_BAD_DIR)/$$fault.odb \
	      $(PNR_RUN) scripts/check_floorplan.tcl > $$report 2>&1; \
	  status=$$?; echo "$$fault copy"; grep -E "^(FAIL|Error)|rules failed" $$report; \
	  test $$status -eq 1 && grep -q "^[1-9][0-9]* rules failed" $$report || exit 1; \
	done
	grep -q "^FAIL  spare_clusters .*spare_c05_r05 lacks nand2_1" $(SPARE_BAD_DIR)/check_removed.txt
	grep -q "^FAIL  spare_dont_touch .*spare_c07_r07_xor2_1 not dont_touch" $(SPARE_BAD_DIR)/check_removed.txt
	grep -q "^FAIL  spare_inputs .*spare_c07_r07_aoi22_1/B2 floating" $(SPARE_BAD_DIR)/check_floating.txt

# ------------------------------------------------------------------------------
# Spare map
# ------------------------------------------------------------------------------

# The whole die, cells only, with the spares in one colour. The picture with
# highlights is written only for a window given, so the window is the
# outline.
SPARE_HIDDEN = M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9
SPARE_AREA   = 0 0 231.768 154.440

spare-pictures: $(SPARE_DIR)/spare_map.png

$(SPARE_DIR)/spare_map.png: $(RESULTS)/6_final.def scripts/picture.tcl
	@mkdir -p $(SPARE_DIR)
	$(KIT_VIEWS) DEF_FILE=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=0.2 IMAGE_AREA="$(SPARE_AREA)" IMAGE_HIGHLIGHT="0=spare_*" \
	    HIDE_LAYERS="$(SPARE_HIDDEN)" QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_init -exit scripts/picture.tcl > $(@:.png=.log) 2>&1
