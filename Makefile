# ibc_search

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow

# Design
design_field = $(shell python3 -c 'import json; d = json.load(open("design.json")); print($(1))')
TOP ?= $(call design_field,d["top"])
RTL_FILES := $(call design_field," ".join(d["files"]))
BENCH_TOP := $(call design_field,d["bench"]["top"])
BENCH_FILES := $(call design_field," ".join(d["bench"]["files"]))
PERIOD_NS := $(call design_field,d["clocks"][0]["period_ns"])
SDC_FILE := flow/ibc_search.sdc
BUILD := build/$(TOP)
SIGNOFF_CONFIG := signoff/ibc_search.toml

-include flow/flow.mk

# Layout hand-over
# flow/flow.mk names these where they differ.
PLACE_TARGET ?= place
PLACED_NETLIST ?= $(BUILD)/place/$(TOP).v
PLACED_DEF ?= $(BUILD)/place/$(TOP).def
FLOORPLAN_CHECK_TARGET ?= layout-check
FINAL_TARGET ?= final
TAP_CELLS := TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_SL

include tools/tools.mk
include tools/checks.mk
include flow/views.mk
include eco/eco.mk

.PHONY: own-checks own-checks-eco vt-mix lint synth equiv bench early-synth ci ci-signoff ci-bench ci-synth ci-place ci-equiv ci-early ci-floorplan ci-compact ci-early-run signoff clean

lint: lint-rtl

synth: $(SYNTH_NETLIST)

equiv: equiv-run

bench: bench-rtl

# Early sign-off of the synthesized netlist
early-synth: $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST) --out build/signoff_early_synth 2>&1 \
	    | tee build/signoff_early_synth.log
	@tail -n 1 build/signoff_early_synth.log | grep -Eq '^SIGNOFF PARTIAL ' \
	    || { echo "early: sign-off of the synthesized netlist did not end PARTIAL"; exit 1; }

# Continuous integration
ci: ci-signoff ci-bench ci-synth ci-place ci-equiv ci-early ci-floorplan ci-compact
	@echo "ci: every step passed"

ci-signoff:
	@echo "ci: sign-off of lock, design, bench, coverage and mutants"
	@mkdir -p build
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_ci 2>&1 | tee build/signoff_ci.log
	@tail -n 1 build/signoff_ci.log | grep -Eq '^SIGNOFF (PARTIAL|OPEN) ' \
	    || { echo "ci: sign-off of lock, design, bench, coverage and mutants did not end PARTIAL or OPEN"; exit 1; }

# The project's own bench run counts the candidates at the design's lanes.
ci-bench: ci-signoff
	@echo "ci: bench with the lane probe"
	$(MAKE) bench

ci-synth: ci-signoff
	@echo "ci: synthesis"
	$(MAKE) synth

ci-place: ci-synth
	@echo "ci: layout through global placement"
	@test -f flow/flow.mk || { echo "ci: flow/flow.mk is missing"; exit 1; }
	$(MAKE) $(PLACE_TARGET)
	$(MAKE) placed-check

# Tap cells have no function, so the proof of the placed netlist leaves them out.
ci-equiv: ci-place
	@echo "ci: equivalence of the placed netlist"
	$(MAKE) equiv EQUIV_NETLIST=$(PLACED_NETLIST) EQUIV_CELLS_IGNORED="$(TAP_CELLS)"

ci-early: ci-place
	@echo "ci: early sign-off of the placed layout"
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff_early 2>&1 | tee build/signoff_early.log
	@tail -n 1 build/signoff_early.log | grep -Eq '^SIGNOFF PARTIAL ' \
	    || { echo "ci: early sign-off did not end PARTIAL"; exit 1; }

ci-floorplan: ci-place
	@echo "ci: floorplan check"
	$(MAKE) $(FLOORPLAN_CHECK_TARGET)

# The compact derivative through placement, with its own early sign-off
ci-compact: ci-floorplan
	@echo "ci: compact outline through global placement"
	$(MAKE) compact-synth compact-place
	$(MAKE) compact-placed-check compact-$(FLOORPLAN_CHECK_TARGET)
	$(MAKE) compact-ci-early-run

ci-early-run: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff_early 2>&1 | tee $(BUILD)/signoff_early.log
	@tail -n 1 $(BUILD)/signoff_early.log | grep -Eq '^SIGNOFF PARTIAL ' \
	    || { echo "ci: early sign-off of $(PLACED_DEF) did not end PARTIAL"; exit 1; }

# Compact outline
# ibc_search_compact takes the same RTL to a smaller die on the updated
# kit. Every layout, check and view target of the baseline runs on it as
# compact-TARGET, with its own build folder.
COMPACT := build/ibc_search_compact
COMPACT_SIGNOFF_CONFIG := signoff/ibc_search_compact.toml
COMPACT_DERIVED := $(COMPACT)/banned_cells.txt $(COMPACT)/rc.tcl $(COMPACT)/rcx_patterns.rules
COMPACT_VARS = BUILD=$(COMPACT) SYNTH_DIR=$(COMPACT)/synth SIGNOFF_CONFIG=$(COMPACT_SIGNOFF_CONFIG) \
  SYNTH_DONT_USE_FILE=$(COMPACT)/banned_cells.txt CHECKS_DIR=$(COMPACT)/checks \
  LAYOUT_CONFIG=$(CURDIR)/flow/compact.mk \
  LAYOUT_CONFIG_FILES="$(CURDIR)/flow/config.mk $(CURDIR)/flow/compact.mk" \
  LAYOUT_WORK=$(CURDIR)/$(COMPACT)/pnr LAYOUT_FINAL=$(CURDIR)/$(COMPACT)/final \
  LAYOUT_NETLIST=$(CURDIR)/$(COMPACT)/synth/$(TOP).v \
  LAYOUT_RC=$(CURDIR)/$(COMPACT)/rc.tcl LAYOUT_RCX=$(CURDIR)/$(COMPACT)/rcx_patterns.rules \
  LAYOUT_EXTRA_INPUTS=$(CURDIR)/$(COMPACT)/banned_cells.txt \
  LAYOUT_PICTURE=$(CURDIR)/doc/ibc_search_compact_layout.png

.PHONY: compact own-checks-compact

$(COMPACT)/banned_cells.txt $(COMPACT)/replacements.tsv &: eco/banned_cells.py $(ECO_LIBERTY)
	@mkdir -p $(COMPACT)
	python3 eco/banned_cells.py --out $(COMPACT) $(ECO_LIBERTY)

$(COMPACT)/rc.tcl $(COMPACT)/rcx_patterns.rules &: eco/scale_rc.py flow/rc.tcl $(ECO_KIT)/setRC.tcl $(ECO_KIT)/rcx_patterns.rules
	@mkdir -p $(COMPACT)
	python3 eco/scale_rc.py --lef $(ECO_TECH_LEF) $(foreach scale,$(ECO_CAP_SCALE),--scale $(scale)) \
	    --rules $(ECO_KIT)/rcx_patterns.rules --rules-out $(COMPACT)/rcx_patterns.rules \
	    --layer-rc flow/rc.tcl --kit-rc $(ECO_KIT)/setRC.tcl --layer-rc-out $(COMPACT)/rc.tcl

compact-%: $(COMPACT_DERIVED)
	$(MAKE) $* $(COMPACT_VARS)

compact: compact-synth compact-final

# The derivative keeps no banned cell, and its floorplan is its own.
own-checks-compact: $(COMPACT_DERIVED)
	$(MAKE) eco-check ECO_DIR=$(COMPACT) ECO_CHECK_NETLIST=$(COMPACT)/pnr/results/asap7/$(TOP)/base/6_final.v
	$(MAKE) own-checks $(COMPACT_VARS)

# Sign-off
# Rebuilds the baseline and the ECO from clean build folders, then runs
# every check and the own checks on both, and builds the hand-off views.
ECO_SIGNOFF_CONFIG := signoff/ibc_search_eco.toml
# --release for the release run
SIGNOFF_FLAGS ?=
ECO_LAYOUT_RESULTS = $(ECO_RESULTS)

signoff:
	rm -rf $(BUILD) build/ibc_search_eco $(COMPACT) build/views build/checks build/checks_eco
	$(MAKE) synth
	$(MAKE) $(FINAL_TARGET)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff.log || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) eco || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff_eco.log || status=1; \
	$(MAKE) own-checks-eco || status=1; \
	$(MAKE) compact || status=1; \
	signoff run $(COMPACT_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff_compact.log || status=1; \
	$(MAKE) own-checks-compact || status=1; \
	$(MAKE) views views-eco views-compact || status=1; \
	echo "signoff: ibc_search $$(tail -n 1 build/signoff.log)"; \
	echo "signoff: ibc_search_eco $$(tail -n 1 build/signoff_eco.log)"; \
	echo "signoff: ibc_search_compact $$(tail -n 1 build/signoff_compact.log)"; \
	exit $$status

# Own checks of what sign-off does not measure
own-checks: scan-check reset-check clock-report vt-mix
	$(MAKE) $(FLOORPLAN_CHECK_TARGET)

vt-mix:
	tclsh scripts/check_vt_mix.tcl $(BUILD)/final/$(TOP).def 35

# Own checks of the ECO database: no banned cell, scan, clocks and Vt mix.
# The ECO keeps the baseline's chains and floorplan.
own-checks-eco: eco-check
	$(MAKE) scan-check LAYOUT_RESULTS=$(ECO_LAYOUT_RESULTS) CHECKS_DIR=build/checks_eco \
	    SCAN_CHAINS=$(LAYOUT_RESULTS)/4_scan_chains.txt
	$(MAKE) clock-report LAYOUT_RESULTS=$(ECO_LAYOUT_RESULTS) CHECKS_DIR=build/checks_eco
	tclsh scripts/check_vt_mix.tcl $(ECO_DIR)/$(TOP).def 35

clean:
	rm -rf $(BUILD) build/signoff_ci build/signoff_early build/signoff_early_synth
