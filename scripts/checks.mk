# ==============================================================================
# checks.mk    Scan, BIST, Vt, skew and shift drop checks beside sign-off
# ==============================================================================

# tools/sim.mk is included by the Makefile.

.PHONY: check-scan check-scan-bad check-netlist-bist check-netlist-bist-bad check-vt check-vt-bad \
        check-skew check-skew-bad check-shift-ir check-shift-ir-bad margins

CHECKS          ?= $(BUILD)/checks
CHECK_LAYOUT    ?= $(RESULTS)/6_final.odb
CHECK_CHAINS    ?= $(dir $(CHECK_LAYOUT))scan_chains.txt
WORKLOAD_REPORT ?= build/signoff/$(DESIGN_NAME)/report.json

# The bad cases are built on the earliest layout that each check accepts.
BAD_PLACED_LAYOUT ?= $(RESULTS)/3_place.odb
BAD_PLACED_CHAINS  = $(dir $(BAD_PLACED_LAYOUT))scan_chains.txt
BAD_TREE_LAYOUT   ?= $(RESULTS)/4_cts.odb

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------

LIB_FILES_SS = $(KIT_SLOW_LIB_FILES)
LIB_FILES_FF = $(subst _SS_,_FF_,$(KIT_SLOW_LIB_FILES))
LIB_FILES_TT = $(subst _SS_,_TT_,$(KIT_SLOW_LIB_FILES))

# The kit models only its RVT cells. LVT and SLVT cells have the same
# function, so the simulated copy of a netlist names the RVT models.
CELL_MODELS   = $(addprefix $(KIT_PLATFORM_DIR)/verilog/stdcell/, \
                  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
                  asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
MEMORY_MODELS = models/fakeram_256x64.sv models/fakeregfile_128x64.sv

# ------------------------------------------------------------------------------
# Scan shift simulation
# ------------------------------------------------------------------------------

# $(call scan_flush,LAYOUT,CHAINS,FOLDER,PLUSARGS)
# Traces the chains and writes the netlist, then shifts a random pattern
# through every chain. The simulation's status is left in FOLDER/status.
define scan_flush
	rm -rf $(3) && mkdir -p $(3)
	@$(KIT_VIEWS) LAYOUT_FILE=$(1) CHAIN_FILE=$(2) TABLE_FILE=$(3)/chains.txt NETLIST_FILE=$(3)/netlist.v \
	    $(PNR_RUN) scripts/scan_shift.tcl > $(3)/trace.log 2>&1 || { grep -E "traced|rror" $(3)/trace.log; exit 1; }
	grep -E "^chain|^ +[0-9]+ +[0-9]" $(3)/trace.log
	sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $(3)/netlist.v > $(3)/netlist_rvt.v
	printf '%s\n' scripts/scan_shift_tb.sv $(3)/netlist_rvt.v $(CELL_MODELS) $(MEMORY_MODELS) > $(3)/files.f
	$(call sim_netlist,$(3)/files.f,scan_shift_tb,+chains=$(3)/chains.txt +seed=1 $(4)) \
	    > $(3)/sim.log 2>&1; echo $$? > $(3)/status
	grep -E "FAIL|pass  chain|chains failed|shifts a chain|activity from|rror" $(3)/sim.log | cut -c1-160
endef

# The flush cannot see two flip-flops that trade places, so the traced order
# must also equal the listing that the chip's test patterns are made from.
# Every scan flip-flop but a tied spare must stand in a chain.
check-scan:
	$(call scan_flush,$(CHECK_LAYOUT),$(CHECK_CHAINS),$(CHECKS)/scan)
	test "$$(cat $(CHECKS)/scan/status)" = 0 && grep -q "^0 chains failed" $(CHECKS)/scan/sim.log
	! grep -q "differs from the listing" $(CHECKS)/scan/trace.log
	grep -q "^chains leave out 0 other scan flip-flops" $(CHECKS)/scan/trace.log

# Chain 5 is one flip-flop short and chain 10 loses its pattern.
check-scan-bad:
	mkdir -p $(CHECKS)/scan_bad_layout
	@$(KIT_VIEWS) LAYOUT_FILE=$(BAD_PLACED_LAYOUT) CHAIN_FILE=$(BAD_PLACED_CHAINS) \
	    BAD_LAYOUT_FILE=$(CHECKS)/scan_bad_layout/layout.odb \
	    $(PNR_RUN) tests/cases/scan_bad.tcl > $(CHECKS)/scan_bad_layout/edit.log 2>&1
	$(call scan_flush,$(CHECKS)/scan_bad_layout/layout.odb,$(BAD_PLACED_CHAINS),$(CHECKS)/scan_bad)
	test "$$(cat $(CHECKS)/scan_bad/status)" != 0
	grep -q "FAIL  chain  5  group 1  length" $(CHECKS)/scan_bad/sim.log
	grep -q "FAIL  chain 10  group 2  pattern lost" $(CHECKS)/scan_bad/sim.log
	grep -q "^2 chains failed" $(CHECKS)/scan_bad/sim.log
	grep -q "^chains leave out 1 other scan flip-flops" $(CHECKS)/scan_bad/trace.log

# ------------------------------------------------------------------------------
# TAP and memory BIST on the final netlist
# ------------------------------------------------------------------------------

BIST_NETLIST ?= $(RESULTS)/6_final.v

# The BIST runs on the core clock, at the speed grade's period.
BIST_PERIOD_NS = $(shell awk 'BEGIN { printf "%.3f", $(CORE_PERIOD_PS) / 1000 }')
BIST_FAULTS  := u_bank_s0_p0 u_bank_s0_p1 u_bank_s1_p0 u_bank_s1_p1 u_bank_s2_p0 u_bank_s2_p1 \
                u_bank_s3_p0 u_bank_s3_p1 u_slice0 u_slice1 u_slice2

# $(call netlist_bist,NETLIST,FOLDER,RUNS)
# A run is NAME or NAME:PLUSARG, and a run named after a memory plants a
# stuck bit in it. Each run leaves NAME.log and NAME.status in FOLDER, and
# passes when the simulator exits 0 and the last line is NETLIST BIST PASS.
define netlist_bist
	rm -rf $(2) && mkdir -p $(2)
	@test -s $(1) || { echo "FAIL  netlist $(1) is missing"; exit 1; }
	sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $(1) > $(2)/netlist_rvt.v
	printf '%s\n' scripts/netlist_bist_tb.sv $(2)/netlist_rvt.v $(CELL_MODELS) $(MEMORY_MODELS) > $(2)/files.f
	@for run in $(3); do \
	  name=$${run%%:*}; extra=; case $$run in *:*) extra=$${run#*:};; esac; \
	  fault=; case $$name in pass) ;; *) fault=+mem_fault=$$name;; esac; \
	  begin=$$(date +%s); \
	  $(call sim_netlist,$(2)/files.f,netlist_bist_tb,+seed=1 +period_ns=$(BIST_PERIOD_NS) $$fault $$extra) > $(2)/$$name.log 2>&1; \
	  status=$$?; seconds=$$(( $$(date +%s) - begin )); \
	  last=$$(grep -v '^$$' $(2)/$$name.log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "NETLIST BIST PASS" ]; then echo 0 > $(2)/$$name.status; \
	  else echo 1 > $(2)/$$name.status; fi; \
	  if [ $$name = pass ]; then grep -E "^core clock|^pass|FAIL|^FIGURE|checks," $(2)/$$name.log | cut -c1-160; \
	  else grep -E "BIST_STATUS 0x[0-9a-f]+, |FAIL" $(2)/$$name.log | sed "s/^/$$name  /" | cut -c1-160; fi; \
	  echo "run $$name: $$last, simulator exit $$status, $$seconds s"; \
	done
endef

# One run without a fault, then one with a stuck bit in each memory in turn,
# each of which must report exactly that memory.
check-netlist-bist:
	$(call netlist_bist,$(BIST_NETLIST),$(CHECKS)/netlist_bist,pass $(BIST_FAULTS))
	@failed=$$(cat $(CHECKS)/netlist_bist/*.status | grep -cv '^0$$'); \
	if [ $$failed -eq 0 ] && [ $$(ls $(CHECKS)/netlist_bist/*.status | wc -l) -eq $(words pass $(BIST_FAULTS)) ]; then \
	  echo "pass  TAP and memory BIST on $(BIST_NETLIST): $(words $(BIST_FAULTS)) planted faults reported"; \
	else \
	  echo "FAIL  TAP and memory BIST on $(BIST_NETLIST): $$failed of $(words pass $(BIST_FAULTS)) runs failed"; exit 1; \
	fi

# The wrapper of bank (2, 1) loses its compare. The run without a fault
# still passes, so the run with a stuck bit in that bank must be the one to
# fail. A checker told to expect no failure must reject a planted fault.
BIST_BAD_CELL = u_rowbuf.u_bank_s2_p1.bist_fail$$_DFFE_PP_

check-netlist-bist-bad:
	mkdir -p $(CHECKS)/netlist_bist_bad_netlist
	awk -v 'cell=$(BIST_BAD_CELL)' -f tests/cases/bist_bad.awk $(BIST_NETLIST) \
	    > $(CHECKS)/netlist_bist_bad_netlist/netlist.v
	$(call netlist_bist,$(CHECKS)/netlist_bist_bad_netlist/netlist.v,$(CHECKS)/netlist_bist_bad,pass u_bank_s2_p1)
	test "$$(cat $(CHECKS)/netlist_bist_bad/pass.status)" = 0
	test "$$(cat $(CHECKS)/netlist_bist_bad/u_bank_s2_p1.status)" != 0
	grep -q "FAIL  BIST_STATUS 0x0001, expected 0x0083" $(CHECKS)/netlist_bist_bad/u_bank_s2_p1.log
	$(call netlist_bist,$(BIST_NETLIST),$(CHECKS)/netlist_bist_inverted,u_bank_s2_p1:+expect_pass)
	test "$$(cat $(CHECKS)/netlist_bist_inverted/u_bank_s2_p1.status)" != 0
	grep -q "FAIL  BIST_STATUS 0x0083, expected 0x0001" $(CHECKS)/netlist_bist_inverted/u_bank_s2_p1.log

# ------------------------------------------------------------------------------
# Vt mix
# ------------------------------------------------------------------------------

check-vt:
	@$(KIT_VIEWS) LAYOUT_FILE=$(CHECK_LAYOUT) $(PNR_RUN) scripts/check_vt.tcl

# Three SLVT cells of ten, beside taps and fillers that must not dilute them
check-vt-bad:
	@mkdir -p $(CHECKS)
	@$(KIT_VIEWS) LAYOUT_FILE=tests/cases/vt_bad.def $(PNR_RUN) scripts/check_vt.tcl \
	    > $(CHECKS)/vt_bad.log 2>&1; status=$$?; grep -v "^\[INFO\|^read\|generated-by" $(CHECKS)/vt_bad.log; \
	test $$status -eq 1 && grep -q "^FAIL  SLVT 30.0% of 10 cells" $(CHECKS)/vt_bad.log

# ------------------------------------------------------------------------------
# Clock skew and port register arrival
# ------------------------------------------------------------------------------

# $(call skew_sessions,LAYOUT,FOLDER)
# One session for each corner and mode, so that no corner's clock latency
# leaks into another's. With SKEW_SPEF_DIR, each corner reads the sign-off
# run's SPEF of that corner (CORNER.spef) in place of its own extraction.
SKEW_SPEF_DIR ?=
define skew_sessions
	mkdir -p $(2)
	@status=0; \
	$(foreach corner,SS FF,$(foreach mode,func shift, \
	  echo "Skew at $(corner) in $(mode) mode"; \
	  $(KIT_VIEWS) LIB_FILES="$(LIB_FILES_$(corner))" CORNER=$(corner) MODE=$(mode) \
	      SDC_FILE=constraints/$(mode).sdc LAYOUT_FILE=$(1) \
	      SPEF_FILE=$(if $(SKEW_SPEF_DIR),$(SKEW_SPEF_DIR)/$(corner).spef) \
	      $(PNR_RUN) scripts/check_skew.tcl > $(2)/$(corner)_$(mode).log 2>&1 || status=1; \
	  grep -E "^(pass|FAIL|note|Error|      [cl])" $(2)/$(corner)_$(mode).log;)) \
	echo $$status > $(2)/status
endef

check-skew:
	$(call skew_sessions,$(CHECK_LAYOUT),$(CHECKS)/skew)
	test "$$(cat $(CHECKS)/skew/status)" = 0

# One pixel input register is clocked 100 to 200 ps late.
check-skew-bad:
	mkdir -p $(CHECKS)/skew_bad
	@$(KIT_VIEWS) LAYOUT_FILE=$(BAD_TREE_LAYOUT) BAD_LAYOUT_FILE=$(CHECKS)/skew_bad/layout.odb \
	    $(PNR_RUN) tests/cases/skew_bad.tcl > $(CHECKS)/skew_bad/edit.log 2>&1
	$(call skew_sessions,$(CHECKS)/skew_bad/layout.odb,$(CHECKS)/skew_bad)
	test "$$(cat $(CHECKS)/skew_bad/status)" != 0
	grep -q "^FAIL  SS func  port_registers_pixels" $(CHECKS)/skew_bad/SS_func.log
	grep -q "^FAIL  SS shift shift_group._skew" $(CHECKS)/skew_bad/SS_shift.log

# ------------------------------------------------------------------------------
# Shift power and static drop
# ------------------------------------------------------------------------------

# $(call shift_drop,LAYOUT,CHAINS,FOLDER,WORKLOAD_REPORT)
# The activity is that of the scan flush, dumped once every chain holds
# random data. Power and drop are taken at the typical corner, as for the
# workload.
define shift_drop
	$(call scan_flush,$(1),$(2),$(3),+vcd=$(3)/shift.vcd)
	test -s $(3)/shift.vcd
	@echo "Shift power and drop at TT"
	@$(KIT_VIEWS) LIB_FILES="$(LIB_FILES_TT)" SDC_FILE=constraints/shift.sdc LAYOUT_FILE=$(1) \
	    VCD_FILE=$(3)/shift.vcd VCD_SCOPE=scan_shift_tb/dut OUTPUT_DIR=$(3) \
	    LIMITS_FILE=$(LIMITS_CONFIG) WORKLOAD_REPORT=$(4) \
	    $(PNR_RUN) scripts/shift_power.tcl > $(3)/power.log 2>&1; echo $$? > $(3)/status
	grep -E "^(pass|FAIL|note|Error|Shift power|Drop scaled|.* bumps|FIGURE)" $(3)/power.log
endef

check-shift-ir:
	$(call shift_drop,$(CHECK_LAYOUT),$(CHECK_CHAINS),$(CHECKS)/shift_ir,$(WORKLOAD_REPORT))
	test "$$(cat $(CHECKS)/shift_ir/status)" = 0

# A workload of 200 mW puts the drop far over the limit.
BAD_WORKLOAD_REPORT = tests/cases/shift_ir_bad_report.json

check-shift-ir-bad:
	$(call shift_drop,$(BAD_PLACED_LAYOUT),$(BAD_PLACED_CHAINS),$(CHECKS)/shift_ir_bad,$(BAD_WORKLOAD_REPORT))
	test "$$(cat $(CHECKS)/shift_ir_bad/status)" != 0
	grep -q "^pass  workload_power       200.0 mW" $(CHECKS)/shift_ir_bad/power.log
	grep -q "^FAIL  VDD_drop" $(CHECKS)/shift_ir_bad/power.log

# ------------------------------------------------------------------------------
# Margins by path class
# ------------------------------------------------------------------------------

# Worst setup and hold of register paths, each interface's ports and the
# scan group boundaries, one session for each corner and mode, on the
# sign-off run's SPEF of that corner.
MARGINS_SPEF_DIR ?= build/signoff/$(DESIGN_NAME)/parasitics

margins:
	mkdir -p $(CHECKS)/margins
	@status=0; \
	$(foreach corner,SS FF,$(foreach mode,func mbist shift capture, \
	  $(KIT_VIEWS) LIB_FILES="$(LIB_FILES_$(corner))" CORNER=$(corner) MODE=$(mode) \
	      SDC_FILE=constraints/$(mode).sdc LAYOUT_FILE=$(CHECK_LAYOUT) \
	      SPEF_FILE=$(MARGINS_SPEF_DIR)/$(corner).spef \
	      $(PNR_RUN) scripts/margins.tcl > $(CHECKS)/margins/$(corner)_$(mode).log 2>&1 || status=1; \
	  grep -q "^[0-9]* classes" $(CHECKS)/margins/$(corner)_$(mode).log || status=1;)) \
	grep -h -E "^(func|mbist|shift|capture) " $(CHECKS)/margins/*_*.log > $(CHECKS)/margins/table.txt; \
	cat $(CHECKS)/margins/table.txt; exit $$status
