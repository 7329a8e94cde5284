# ==============================================================================
# trial.mk    Unit cells after a small register change
# ==============================================================================

.PHONY: synth-trial synth-trial-bad

TRIAL_DIR    ?= $(BUILD)/trial
TRIAL_PATCH  := tests/trial/regs_detect.patch
TRIAL_SRC     = $(TRIAL_DIR)/src
TRIAL_LIST    = $(TRIAL_SRC)/rtl/files.f
TRIAL_BASE    = $(TRIAL_DIR)/base

UNIT_CELLS    = python3 scripts/unit_cells.py $(addprefix --liberty ,$(KIT_SLOW_LIB_FILES))

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

# The patch adds a read-only STATUS bit from an all-ones detect on
# RESULT_COUNT, which u_status drives, so that u_regs puts new load on
# another unit's nets.
$(TRIAL_LIST): $(RTL_SOURCES) $(RTL_FILE_LIST) $(TRIAL_PATCH)
	rm -rf $(TRIAL_SRC) && mkdir -p $(TRIAL_SRC)
	tar cf - $(RTL_SOURCES) | tar xf - -C $(TRIAL_SRC)
	patch --no-backup-if-mismatch -d $(TRIAL_SRC) -p1 < $(TRIAL_PATCH)
	sed 's|^rtl/|$(abspath $(TRIAL_SRC))/rtl/|' $(RTL_FILE_LIST) > $@

# ------------------------------------------------------------------------------
# Three syntheses and the unit table
# ------------------------------------------------------------------------------

# The release's RTL, the patched copy following the release's record, and
# the patched copy built afresh. Each synthesis decides in its own make
# whether it must run again. Only the run that follows the record must keep
# every unit but u_regs.
synth-trial: $(TRIAL_LIST)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(TRIAL_BASE)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(TRIAL_DIR)/like RTL_FILE_LIST=$(TRIAL_LIST) \
	    SYNTH_LIKE=$(TRIAL_BASE)/choices.txt
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(TRIAL_DIR)/fresh RTL_FILE_LIST=$(TRIAL_LIST)
	@$(UNIT_CELLS) --changed u_regs --check like $(TRIAL_BASE)/$(DESIGN_NAME).v \
	    like=$(TRIAL_DIR)/like/$(DESIGN_NAME).v fresh=$(TRIAL_DIR)/fresh/$(DESIGN_NAME).v \
	    > $(TRIAL_DIR)/units.txt; status=$$?; cat $(TRIAL_DIR)/units.txt; exit $$status

# ------------------------------------------------------------------------------
# Bad case
# ------------------------------------------------------------------------------

# One gate of u_status in the release's netlist changes its threshold
# voltage and nothing else. The comparison must name u_status, and only it.
TRIAL_BAD_CELL = u_status.lock_held$$_DFFE_PP_

synth-trial-bad:
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(TRIAL_BASE)
	mkdir -p $(TRIAL_DIR)/bad
	awk -v 'cell=$(TRIAL_BAD_CELL)' -f tests/trial/swap_master.awk \
	    $(TRIAL_BASE)/$(DESIGN_NAME).v $(TRIAL_BASE)/$(DESIGN_NAME).v > $(TRIAL_DIR)/bad/$(DESIGN_NAME).v
	@$(UNIT_CELLS) --changed u_regs --check bad $(TRIAL_BASE)/$(DESIGN_NAME).v bad=$(TRIAL_DIR)/bad/$(DESIGN_NAME).v \
	    > $(TRIAL_DIR)/bad/units.txt; status=$$?; grep -v " yes *$$" $(TRIAL_DIR)/bad/units.txt; \
	test $$status -eq 1
	grep -q "^FAIL  bad: u_status differs from base" $(TRIAL_DIR)/bad/units.txt
	test $$(grep -c "^FAIL" $(TRIAL_DIR)/bad/units.txt) -eq 1
