# ==============================================================================
# survivors.mk    Trace of the mutants that no run catches
# ==============================================================================

# The bench's thirteen runs on the design's sources, with a monitor of the
# design's internal nets bound in. It prints the counts that the
# verification plan gives for the mutants that survive a release run, and
# runs outside CI and sign-off.
SURVIVOR_BUILD    = $(BUILD)/survivor_trace
SURVIVOR_MONITOR := tests/survivors/cie_survivor_monitor.sv
SURVIVOR_LIST     = $(SURVIVOR_BUILD)/bench.f
SURVIVOR_BENCH    = $(SURVIVOR_BUILD)/obj/$(BENCH_TOP)

.PHONY: survivor-trace

$(SURVIVOR_LIST): $(RTL_FILE_LIST) tests/survivors/survivors.mk
	@mkdir -p $(@D)
	@{ echo "+incdir+tb"; \
	  for file in $(BENCH_CELLS); do echo "-v $$file"; done; \
	  for file in $(BENCH_MODELS); do echo $$file; done; \
	  sed -e 's/#.*//' $(RTL_FILE_LIST); \
	  for file in $(BENCH_SOURCES) $(SURVIVOR_MONITOR); do echo $$file; done; } > $@

$(SURVIVOR_BENCH): $(SURVIVOR_LIST) $(SURVIVOR_MONITOR)
	@mkdir -p $(@D)
	@$(VERILATOR) --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -Mdir $(@D) -o $(BENCH_TOP) -f $(SURVIVOR_LIST) --top-module $(BENCH_TOP) > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }

# A run that fails, or that prints no count, fails the target.
survivor-trace: $(SURVIVOR_BENCH)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$${run%%:*}; rest=$${run#*:}; seed=$${rest%%:*}; extra=; \
	  case $$rest in *:*) extra=$${rest#*:};; esac; \
	  log=$(SURVIVOR_BUILD)/$$name.log; \
	  $(SURVIVOR_BENCH) +test=$$name +seed=$$seed $$extra +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $$log && grep -q "^SURVIVOR skid_loads" $$log; then \
	    result=PASS; else result=FAIL; failed=1; fi; \
	  echo "$$name $$result"; grep "^SURVIVOR" $$log | sed 's/^/  /'; \
	done; \
	exit $$failed
