# ==============================================================================
# formal.mk    Proof of the result output's skid register
# ==============================================================================

# The proof runs on the result output unit alone, outside CI.
# sby reads the paths in its files section from the project's root.
SBY          ?= sby
BUILD        ?= build/flow
FORMAL_BUILD  = $(BUILD)/formal
SKID_PROOF   := tests/formal/skid.sby

.PHONY: proof-skid proof-skid-bad

# $(call skid_task,TASK) runs one task of the proof and leaves its status
# word (PASS, FAIL, UNKNOWN or ERROR) in FORMAL_BUILD/skid_TASK.status.
define skid_task
	@mkdir -p $(FORMAL_BUILD)
	@$(SBY) -f -d $(FORMAL_BUILD)/skid_$(1) $(SKID_PROOF) $(1) > $(FORMAL_BUILD)/skid_$(1).log 2>&1; \
	status=$$(cut -d' ' -f1 $(FORMAL_BUILD)/skid_$(1)/status 2>/dev/null); \
	echo "$${status:-ERROR}" > $(FORMAL_BUILD)/skid_$(1).status; \
	grep -E "summary: (engine|successful|counterexample|  failed|  reached|unreached)|Elapsed clock" $(FORMAL_BUILD)/skid_$(1).log \
	    | sed 's/^.*summary: /  /'; \
	echo "proof-skid $(1): $${status:-ERROR}"
endef

# Passes only on a complete proof by induction at LANES = 2 with every cover
# reached, and a skid load reached at LANES = 4. A counterexample, an
# undecided induction, an unreached cover or a run that did not finish
# fails it.
proof-skid:
	$(call skid_task,prove)
	$(call skid_task,reach)
	$(call skid_task,serves)
	@test "$$(cat $(FORMAL_BUILD)/skid_prove.status)" = PASS
	@test "$$(cat $(FORMAL_BUILD)/skid_reach.status)" = PASS
	@test "$$(cat $(FORMAL_BUILD)/skid_serves.status)" = PASS

# Without the assumption the skid register must be seen to load, and with
# an induction depth of 1 the proof must stay undecided.
proof-skid-bad:
	$(call skid_task,open)
	$(call skid_task,shallow)
	@test "$$(cat $(FORMAL_BUILD)/skid_open.status)" = FAIL
	@grep -q "failed assertion .*gen_two_lanes.skid_never_loads" $(FORMAL_BUILD)/skid_open.log
	@test "$$(cat $(FORMAL_BUILD)/skid_shallow.status)" = UNKNOWN
