# Tools and their recipes

# Tools
SYNTH ?= gatesyn
PNR ?= $(or $(shell command -v laypnr),laypnr)
SIM ?= poppy
EQUIV ?= eqcheck
TOOLS := $(SYNTH) $(PNR) $(SIM) $(EQUIV)

# Check that every tool is installed
tools-check:
	@for tool in $(TOOLS) signoff openroad; do \
	    command -v $$tool > /dev/null || { echo "tools: $$tool is not installed, and no package provides it"; exit 1; }; \
	    echo "tools: $$tool found"; \
	done

# Synthesis
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/$(TOP).v

# SYNTH_DONT_USE_FILE names cells to bar on top of the script's own list.
SYNTH_DONT_USE_FILE ?=

# The 1.2 GHz grade builds at the highest effort. At the medium effort the
# estimate missed 833 ps by 51 ps, at high by 30 and at max by 27, with the
# worst path inside the block at +18 ps at high and +35 ps at max.
FAST_SYNTH_OPTIONS := -effort max

$(SYNTH_NETLIST): tools/synth.tcl $(filter-out -,$(SDC_FILE)) $(RTL_FILES) $(DESIGN_FILE) $(SYNTH_DONT_USE_FILE)
	@echo "synth: $(TOP) by $(SYNTH)"
	@mkdir -p $(SYNTH_DIR)
	SYNTH_DONT_USE_FILE=$(abspath $(SYNTH_DONT_USE_FILE)) SYNTH_DEFINES="$(RTL_DEFINES)" $(SYNTH) tools/synth.tcl $(TOP) $(SYNTH_DIR) $(SDC_FILE) $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@test -s $@

# Lint
# The bench's models of the kit cells stand in for their Liberty.
LINT_MODELS ?= $(wildcard tb/models/*.sv)

lint-rtl:
	@echo "lint: $(words $(RTL_FILES)) files by $(SYNTH) lint"
	$(SYNTH) lint --rules chip --top $(TOP) $(foreach model,$(LINT_MODELS),--ours $(model)) $(foreach define,$(RTL_DEFINES),-D $(define)) $(RTL_FILES)
	@echo "lint: clean"

# Bench
# Each entry of the bench's plusargs is one run, with the first clock's period last.
BENCH_DIR ?= $(BUILD)/bench
# The probe counts the candidates at the design's lanes, which the sign-off
# bench can't bind to; IBC_LANES builds design and model at another count.
BENCH_DEFINES ?= IBC_PROBE
BENCH_TIMEOUT_S ?= 600

bench-rtl: $(RTL_FILES) $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)
	@python3 -c 'import json; [print(run) for run in json.load(open("$(DESIGN_FILE)"))["bench"]["plusargs"]]' > $(BENCH_DIR)/runs.txt
	@test -s $(BENCH_DIR)/runs.txt
	@number=0; while read -r plusargs; do \
	    number=$$((number + 1)); log=$(BENCH_DIR)/run$$number.log; \
	    echo "bench: run $$number, $$plusargs +period_ns=$(PERIOD_NS)"; \
	    timeout $(BENCH_TIMEOUT_S) $(SIM) sim --seed 1 --top $(BENCH_TOP) -y tb/models +libext+.sv \
	        $(foreach define,$(BENCH_DEFINES) $(RTL_DEFINES),+define+$(define)) $(RTL_FILES) $(BENCH_FILES) $$plusargs +period_ns=$(PERIOD_NS) > $$log 2>&1 \
	        || { tail -n 20 $$log; echo "bench: run $$number failed, see $$log"; exit 1; }; \
	    tail -n 1 $$log | grep -qx 'BENCH PASS' \
	        || { tail -n 20 $$log; echo "bench: run $$number did not end on BENCH PASS, see $$log"; exit 1; }; \
	    echo "bench: run $$number passed"; \
	done < $(BENCH_DIR)/runs.txt

# Equivalence
# The checker refuses paths through links and inputs in its own folder, so it runs
# in the real folder with its inputs one folder below. Scan outputs are taken off
# both sides, since the RTL ties them low. The layout may also use RVT cells.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR ?= $(BUILD)/equiv_$(notdir $(patsubst %/,%,$(dir $(EQUIV_NETLIST))))
EQUIV_WALL_S ?= 3600
EQUIV_CELLS_IGNORED ?=

equiv-run: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	@echo "equiv: $(EQUIV_NETLIST) against the RTL by $(EQUIV)"
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(TOP) $(foreach lib,$(shell grep -v '^#' $(SYNTH_DIR)/liberty.txt),--lib $(lib)) \
	    --remove-port scan_out $(foreach define,$(RTL_DEFINES),-D $(define)) \
	    --findings $(EQUIV_DIR)/in/ref.found -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)
	python3 tools/eqcheck/drop_port.py $(TOP) scan_out $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	{ cat $(SYNTH_DIR)/liberty.txt; grep '_LVT_' $(SYNTH_DIR)/liberty.txt | sed 's/_LVT_/_RVT_/'; } > $(EQUIV_DIR)/in/liberty.txt
	python3 tools/eqcheck/job.py --top $(TOP) --liberty $(EQUIV_DIR)/in/liberty.txt \
	    --findings $(EQUIV_DIR)/in/ref.found --wall $(EQUIV_WALL_S) \
	    --ignored "$(EQUIV_CELLS_IGNORED)" > $(EQUIV_DIR)/job.yaml
	@start=$$(date +%s); cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml 2>&1 | tee run.log; \
	    status=$${PIPESTATUS[0]}; echo "equiv: exit $$status after $$(( $$(date +%s) - start )) s"; \
	    test $$status -eq 0

# Placed layout
# The router writes the netlist and DEF of the placed database, and checks
# macros, supplies and constraints there in both modes.
PLACED_DB ?= $(LAYOUT_RESULTS)/3_place.odb
PLACED_CHECK_DIR ?= $(BUILD)/placed_check

$(BUILD)/place/$(TOP).v $(BUILD)/place/$(TOP).def &: $(PLACED_DB)
	@mkdir -p $(BUILD)/place
	PLACED_ODB=$(PLACED_DB) PLACED_NETLIST=$(BUILD)/place/$(TOP).v PLACED_DEF=$(BUILD)/place/$(TOP).def \
	    $(PNR) -no_splash -exit scripts/export_placed.tcl

placed-check: $(PLACED_DEF)
	@mkdir -p $(PLACED_CHECK_DIR)
	@for mode in func shift; do \
	    echo "placed: checking $(PLACED_DEF) in mode $$mode by $(PNR)"; \
	    PLACED_DEF=$(PLACED_DEF) SDC_FILE=$(SDC_FILE) IBC_MODE=$$mode \
	        $(PNR) -no_splash -exit -threads 4 -log $(PLACED_CHECK_DIR)/$$mode.log scripts/check_placed.tcl \
	        > /dev/null || { grep 'check_placed' $(PLACED_CHECK_DIR)/$$mode.log; exit 1; }; \
	    grep 'check_placed' $(PLACED_CHECK_DIR)/$$mode.log; \
	done

.PHONY: tools-check lint-rtl bench-rtl equiv-run placed-check
