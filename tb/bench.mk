# ==============================================================================
# bench.mk    Testbench and four-state check targets
# ==============================================================================

# sim_bench comes from tools/. $(call sim_bench,FILE_LIST,TOP,SEED) compiles
# and runs in four states, with plusargs after it, and exits non-zero on an
# error or a failed assertion.

BENCH_BUILD      := build/bench
BENCH_TOP        := pontoon_cie_tb
BENCH_PERIOD_NS  := 1.0
BENCH_CELLS       = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
BENCH_MODELS     := models/fakeram_256x64.sv models/fakeregfile_128x64.sv
BENCH_SOURCES    := tb/cie_model_pkg.sv tb/cie_tb_pkg.sv tb/pontoon_cie_tb.sv tb/cie_bist_order.sv
BENCH_INCLUDES   := $(wildcard tb/*.svh)
BENCH_LIST       := $(BENCH_BUILD)/bench.f
XPROP_LIST       := $(BENCH_BUILD)/xprop.f

# Runs as name:seed or name:seed:plusarg
BENCH_RUNS       := workload:1 backpressure:2 reset_core:3 reset_lite:4 reset_both:5 edges:6 \
                    tiles:7 lag:8 burst:9 fullscale:10 tap:11 bist:12:+mem_fault=u_bank_s2_p1 rows:13 \
                    reset_edges:14 commit_reset:15 row_throttle:16 overwrite:17

VERILATOR        ?= verilator
BENCH_JOBS       ?= 2
BENCH_VERILATED  := $(BENCH_BUILD)/verilator/$(BENCH_TOP)

.PHONY: bench bench-verilator xprop

# ------------------------------------------------------------------------------
# File lists
# ------------------------------------------------------------------------------

$(BENCH_LIST): $(RTL_FILE_LIST) tb/bench.mk
	@mkdir -p $(@D)
	@{ echo "+incdir+tb"; \
	  for file in $(BENCH_CELLS); do echo "-v $$file"; done; \
	  for file in $(BENCH_MODELS) $(RTL_SOURCES) $(BENCH_SOURCES); do echo $$file; done; } > $@

$(XPROP_LIST): $(RTL_FILE_LIST) tb/bench.mk
	@mkdir -p $(@D)
	@{ for file in $(BENCH_CELLS); do echo "-v $$file"; done; \
	  for file in $(BENCH_MODELS) $(RTL_SOURCES) tests/xprop/cie_xprop_tb.sv; do echo $$file; done; } > $@

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# A run passes when the simulator exits 0 and the last line the bench prints,
# ahead of any report the simulator adds after the finish, is BENCH PASS.
define bench_loop
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$${run%%:*}; rest=$${run#*:}; seed=$${rest%%:*}; extra=; \
	  case $$rest in *:*) extra=$${rest#*:};; esac; \
	  log=$(BENCH_BUILD)/$(1)$$name.log; \
	  $(2) +test=$$name +seed=$$seed $$extra +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  last=$$(grep -v '^- ' $$log | grep -v '^$$' | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then result=PASS; else result=FAIL; failed=1; fi; \
	  echo "$$name $$result $$(grep '^FIGURE' $$log | cut -d' ' -f2- | tr '\n' ' ')"; \
	done; \
	exit $$failed
endef

bench: $(BENCH_LIST)
	$(if $(sim_bench),,$(error sim_bench is not set; tools/ defines it))
	$(call bench_loop,,$(call sim_bench,$(BENCH_LIST),$(BENCH_TOP),$$seed))

# The sign-off bench check runs in Verilator, so the bench is kept running there
$(BENCH_VERILATED): $(BENCH_LIST) $(BENCH_SOURCES) $(BENCH_INCLUDES) $(BENCH_MODELS) $(RTL_SOURCES)
	@mkdir -p $(@D)
	@$(VERILATOR) --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -Mdir $(@D) -o $(BENCH_TOP) -f $(BENCH_LIST) --top-module $(BENCH_TOP) > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }

bench-verilator: $(BENCH_VERILATED)
	$(call bench_loop,verilator_,$(BENCH_VERILATED))

# ------------------------------------------------------------------------------
# Four-state check
# ------------------------------------------------------------------------------

xprop: $(XPROP_LIST)
	$(if $(sim_bench),,$(error sim_bench is not set; tools/ defines it))
	@$(call sim_bench,$(XPROP_LIST),cie_xprop_tb,1) > $(BENCH_BUILD)/xprop.log 2>&1; status=$$?; \
	grep -E 'ERROR|XPROP' $(BENCH_BUILD)/xprop.log; \
	[ $$status -eq 0 ] && grep -qx 'XPROP PASS' $(BENCH_BUILD)/xprop.log

# ------------------------------------------------------------------------------
# Scan enable rule, bad case
# ------------------------------------------------------------------------------

# The rule must reject a bench that restarts test_clk 0.625 ns after
# scan_en changes.
.PHONY: bench-scan-en-bad
bench-scan-en-bad: $(BENCH_LIST)
	$(if $(sim_bench),,$(error sim_bench is not set; tools/ defines it))
	@$(call sim_bench,$(BENCH_LIST),$(BENCH_TOP),11) +test=tap +seed=11 +scan_en_stop_ns=0.625 \
	    +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BUILD)/scan_en_bad.log 2>&1; status=$$?; \
	grep -m 1 "after scan_en changed" $(BENCH_BUILD)/scan_en_bad.log; \
	test $$status -ne 0 && grep -q "after scan_en changed" $(BENCH_BUILD)/scan_en_bad.log \
	    && grep -qx "BENCH FAIL" $(BENCH_BUILD)/scan_en_bad.log
