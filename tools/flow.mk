# ==============================================================================
# flow.mk    Synthesis, layout and equivalence tool bindings
# ==============================================================================

SYNTH_EXE  ?= gatesyn
PNR_EXE    ?= /usr/local/bin/laypnr
EQUIV_EXE  ?= eqcheck

# The ORFS steps run on the layout tool, which takes OpenROAD's commands.
ORFS_TOOL   = OPENROAD_EXE=$(PNR_EXE)
PNR_RUN     = $(PNR_EXE) -no_splash -exit

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_EFFORT ?= high

# The record of how operators were built and which polarity registers took
# (report_choices), written beside the netlist by the same run. A fix's
# reference synthesis names the record of its layout's synthesis as
# SYNTH_LIKE and is built by synthesize -like.
SYNTH_CHOICES = $(SYNTH_DIR)/choices.txt
SYNTH_LIKE   ?=

$(SYNTH_NETLIST): $(RTL_SOURCES) $(RTL_FILE_LIST) $(SYNTH_SDC) constraints/environment.sdc \
                  constraints/ports.sdc tools/synth.tcl $(SYNTH_DIR)/settings.txt $(SYNTH_LIKE)
	@mkdir -p $(SYNTH_DIR)
	DESIGN_NAME=$(DESIGN_NAME) LANES=$(LANES) SYNTH_DIR=$(SYNTH_DIR) RTL_FILE_LIST=$(RTL_FILE_LIST) \
	SYNTH_SDC=$(SYNTH_SDC) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_THREADS=$(THREADS) SYNTH_LIKE=$(abspath $(SYNTH_LIKE)) \
	PLATFORM_DIR="$(KIT_PLATFORM_DIR)" TECH_LEF="$(KIT_TECH_LEF)" SYNTH_LIB_FILES="$(KIT_SLOW_LIB_FILES)" \
	SYNTH_LEF_FILES="$(KIT_SC_LEF) $(KIT_ADDITIONAL_LEFS)" SYNTH_DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	    $(SYNTH_EXE) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|FLOW-063|PROOF-001" $(SYNTH_DIR)/synth.log
	@test -s $(SYNTH_CHOICES) || { echo "FAIL  $(SYNTH_CHOICES) is missing or empty"; exit 1; }
	$(if $(SYNTH_LIKE),@grep -q "FLOW-063" $(SYNTH_DIR)/synth.log || \
	    { echo "FAIL  synthesis did not follow $(SYNTH_LIKE)"; exit 1; })

$(SYNTH_CHOICES): $(SYNTH_NETLIST) ;

# ------------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ------------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with its inputs one level below. Scan is
# held off, and the scan outputs, which the RTL ties low, leave both sides.
# The layout, the hints and the folder may be given, as for an ECO.
EQUIV_LAYOUT ?= $(RESULTS)/3_place.odb
EQUIV_HINTS  ?= $(SYNTH_DIR)/stages
EQUIV_DIR    ?= $(realpath $(BUILD))/eqcheck
# A sed script that renames instances of the layout's netlist, such as
# spare flip-flops that hold an RTL register, so that registers pair by name
EQUIV_RENAME ?=

.PHONY: eqcheck
eqcheck: equiv

equiv: $(EQUIV_LAYOUT) $(SYNTH_NETLIST)
	test -d "$(realpath $(BUILD))"
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	DB_FILE=$< NETLIST_FILE=$(EQUIV_DIR)/in/net.v DROP_PORTS="scan_out*" \
	    $(PNR_RUN) flow/write_netlist.tcl > $(EQUIV_DIR)/write.log
	$(if $(EQUIV_RENAME),sed -i -f $(EQUIV_RENAME) $(EQUIV_DIR)/in/net.v)
	libs="$(KIT_SLOW_LIB_FILES)"; \
	$(SYNTH_EXE) ref --top $(DESIGN_NAME) -G LANES=$(LANES) $(addprefix --lib ,$(KIT_SLOW_LIB_FILES)) \
	    --remove-port scan_out --findings $(EQUIV_DIR)/in/ref.found -o $(EQUIV_DIR)/in/ref.v \
	    $(RTL_SOURCES) > $(EQUIV_DIR)/ref.log 2>&1 || { tail $(EQUIV_DIR)/ref.log; exit 1; }; \
	cp -r $(realpath $(EQUIV_HINTS)) $(EQUIV_DIR)/in/stages; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	  echo "liberty_files: [$$(echo $$libs | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'lite_clk', 'test_clk', 'jtag_tck']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "ignored_cells: ['TAPCELL_ASAP7_75t_L']"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_EXE) --config job.yaml

# ------------------------------------------------------------------------------
# Tool presence
# ------------------------------------------------------------------------------

.PHONY: tool-check
tool-check:
	@for tool in $(SYNTH_EXE) $(PNR_EXE) $(EQUIV_EXE) poppy; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	  echo "found $$tool"; \
	done
