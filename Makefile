# ibc_search

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow

# Design
# A level of another revision names its own design file.
DESIGN_FILE ?= design.json
design_field = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_FILE)")); print($(1))')
TOP ?= $(call design_field,d["top"])
RTL_FILES := $(call design_field," ".join(d["files"]))
RTL_DEFINES := $(call design_field," ".join(f"{name}={value}" for name, value in (d.get("defines") or {}).items()))
BENCH_TOP := $(call design_field,d["bench"]["top"])
BENCH_FILES := $(call design_field," ".join(d["bench"]["files"]))
PERIOD_NS := $(call design_field,d["clocks"][0]["period_ns"])
SDC_FILE := flow/ibc_search.sdc
BUILD := build/$(TOP)
SIGNOFF_CONFIG := signoff/ibc_search.toml
# Functional core period of the 1.2 GHz grade, in ps
FAST_PERIOD_PS := 833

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
include eco/meco.mk
include tools/meco.mk
include tools/power_tests.mk
include tools/frozen_rtl.mk
include tools/lanes.mk
include tools/align_activity.mk
include tests/proofs.mk

.PHONY: own-checks own-checks-eco vt-mix vt-leakage lint synth equiv bench early-synth ci ci-group-checks ci-group-benches ci-group-base ci-group-lp4 ci-signoff ci-bench ci-bench-revb ci-bench-lp ci-bench-lp4 ci-frozen-rtl ci-lanes ci-proofs-lp4 ci-lp4 ci-power ci-check-cases ci-synth ci-place ci-equiv ci-early ci-floorplan ci-compact ci-lp ci-fast ci-early-run signoff clean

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
# The compact outline and the 1.2 GHz grade through placement (ci-compact,
# ci-fast) run in the release run only, since their RTL and placement
# scripts are those of release 1.3. The low-power base's placement
# (ci-lp) runs there too, since its RTL preprocesses to that of release
# 1.4 (frozen-rtl) and its layout settings, which the four-lane level
# takes in full, are placed in CI on that level.
# After the sign-off of the bench, four groups run side by side, each in a
# make of its own with one job and a log of its own: the checks and tests,
# the low-power levels' benches, the baseline through placement, and the
# four-lane level through placement. They share no build folder. Each
# group's log is printed when all have ended.
CI_GROUPS := checks benches base lp4

ci: ci-signoff
	@mkdir -p build/ci
	@echo "ci: groups $(CI_GROUPS) side by side, logs in build/ci/"
	@status=0; \
	for group in $(CI_GROUPS); do \
	    $(MAKE) -j1 ci-group-$$group > build/ci/$$group.log 2>&1 & echo $$! > build/ci/$$group.pid; \
	done; \
	for group in $(CI_GROUPS); do \
	    if wait $$(cat build/ci/$$group.pid); then result="passed"; else result="FAILED"; status=1; fi; \
	    echo "ci: log of the $$group group"; cat build/ci/$$group.log; echo "ci: the $$group group $$result"; \
	done; \
	exit $$status
	@echo "ci: every step passed"

ci-group-checks: ci-bench ci-power ci-check-cases ci-lookup-proof ci-frozen-rtl ci-lanes
ci-group-benches: ci-bench-revb ci-bench-lp ci-bench-lp4 ci-proofs-lp4
ci-group-base: ci-synth ci-place ci-equiv ci-early ci-floorplan
ci-group-lp4: ci-lp4

ci-signoff:
	@echo "ci: sign-off of lock, design, bench, coverage and mutants"
	@mkdir -p build
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_ci 2>&1 | tee build/signoff_ci.log
	@tail -n 1 build/signoff_ci.log | grep -Eq '^SIGNOFF (PARTIAL|OPEN) ' \
	    || { echo "ci: sign-off of lock, design, bench, coverage and mutants did not end PARTIAL or OPEN"; exit 1; }

# The project's own bench run counts the candidates at the design's lanes.
ci-bench:
	@echo "ci: bench with the lane probe"
	$(MAKE) bench

# Revision B's bench, on the configuration of its compact level
ci-bench-revb:
	@echo "ci: bench of revision B"
	$(MAKE) $(COMPACT_MECO_DERIVED)
	signoff run $(COMPACT_MECO_SIGNOFF_CONFIG) --only design,bench --out build/signoff_ci_revb 2>&1 \
	    | tee build/signoff_ci_revb.log
	@tail -n 1 build/signoff_ci_revb.log | grep -Eq '^SIGNOFF PARTIAL ' \
	    || { echo "ci: sign-off of revision B's design and bench did not end PARTIAL"; exit 1; }

# The low-power base's bench, on its own configuration
ci-bench-lp:
	@echo "ci: bench of the low-power base"
	$(MAKE) $(LP_DERIVED)
	signoff run $(LP_SIGNOFF_CONFIG) --only design,bench --out build/signoff_ci_lp 2>&1 \
	    | tee build/signoff_ci_lp.log
	@tail -n 1 build/signoff_ci_lp.log | grep -Eq '^SIGNOFF PARTIAL ' \
	    || { echo "ci: sign-off of the low-power base's design and bench did not end PARTIAL"; exit 1; }

# The four-lane level's bench with the lane probe
ci-bench-lp4:
	@echo "ci: bench of the four-lane level with the lane probe"
	$(MAKE) lp4-bench-figures

# Distinct vectors a superblock at three and four lanes, and the probe's
# bad cases
ci-lanes:
	@echo "ci: distinct vectors at three and four lanes, the alignment unit's activity, and their bad cases"
	$(MAKE) distinct-vectors distinct-vectors-case align-activity align-activity-cases

# The proofs of the two surviving mutants on the four-lane RTL, and the
# parity proof's bad case
ci-proofs-lp4:
	@echo "ci: parity copy and lookup proofs on the four-lane RTL"
	$(MAKE) parity-proof-lp4 parity-proof-lp4-case lookup-proof-lp4

# The released design files against release 1.4
ci-frozen-rtl:
	@echo "ci: released RTL against release 1.4, and its bad case"
	$(MAKE) frozen-rtl frozen-rtl-case

ci-power:
	@echo "ci: power logic tests and the power breakdown, with their bad cases"
	$(MAKE) power-tests-levels power-tests-cases power-breakdown-case
	$(MAKE) power-tests-cases POWER_DESIGN_FILE=$(LP4_DESIGN_FILE)

ci-check-cases:
	@echo "ci: spare and port register checks on their bad cases"
	$(MAKE) check-cases lane-figures-case

ci-lookup-proof:
	@echo "ci: lookup proof of the store word 13 clock mutant, and its bad case"
	$(MAKE) lookup-proof lookup-proof-case

ci-synth:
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

# The low-power base through placement, with its own early sign-off and
# the equivalence of its placed netlist
ci-lp:
	@echo "ci: low-power base through global placement"
	$(MAKE) lp-synth lp-place
	$(MAKE) lp-placed-check lp-$(FLOORPLAN_CHECK_TARGET)
	$(MAKE) lp-ci-early-run
	$(MAKE) lp-equiv EQUIV_NETLIST=$(LP)/place/$(TOP).v EQUIV_CELLS_IGNORED="$(TAP_CELLS)"

# The four-lane level through placement, with its own early sign-off and
# the equivalence of its placed netlist
ci-lp4:
	@echo "ci: four-lane level through global placement"
	$(MAKE) lp4-synth lp4-place
	$(MAKE) lp4-placed-check lp4-$(FLOORPLAN_CHECK_TARGET)
	$(MAKE) lp4-ci-early-run
	$(MAKE) lp4-equiv EQUIV_NETLIST=$(LP4)/place/$(TOP).v EQUIV_CELLS_IGNORED="$(TAP_CELLS)"

# The 1.2 GHz grade through placement, with its own early sign-off
ci-fast: ci-compact
	@echo "ci: 1.2 GHz grade through global placement"
	$(MAKE) fast-synth fast-place
	$(MAKE) fast-placed-check fast-$(FLOORPLAN_CHECK_TARGET)
	$(MAKE) fast-ci-early-run

ci-early-run: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff_early 2>&1 | tee $(BUILD)/signoff_early.log
	@tail -n 1 $(BUILD)/signoff_early.log | grep -Eq '^SIGNOFF PARTIAL ' \
	    || { echo "ci: early sign-off of $(PLACED_DEF) did not end PARTIAL"; exit 1; }

# Levels on the updated kit
# ibc_search_compact takes the same RTL to a smaller die on the updated
# kit, and ibc_search_fast takes the compact outline to a 1.2 GHz clock.
# Every layout, check and view target of the baseline runs on each as
# LEVEL-TARGET (compact-TARGET, fast-TARGET), with its own build folder.
# $(1) is the build folder, $(2) the sign-off configuration, $(3) the
# layout settings after flow/config.mk, $(4) the layout picture and $(5)
# the functional core period in ps.
level_derived = $(1)/banned_cells.txt $(1)/rc.tcl $(1)/rcx_patterns.rules
level_vars = BUILD=$(1) SYNTH_DIR=$(1)/synth SIGNOFF_CONFIG=$(2) \
  SYNTH_DONT_USE_FILE=$(1)/banned_cells.txt CHECKS_DIR=$(1)/checks \
  LAYOUT_CONFIG=$(CURDIR)/$(lastword $(3)) \
  LAYOUT_CONFIG_FILES="$(CURDIR)/flow/config.mk $(foreach file,$(3),$(CURDIR)/$(file))" \
  LAYOUT_WORK=$(CURDIR)/$(1)/pnr LAYOUT_FINAL=$(CURDIR)/$(1)/final \
  LAYOUT_NETLIST=$(CURDIR)/$(1)/synth/$(TOP).v \
  LAYOUT_RC=$(CURDIR)/$(1)/rc.tcl LAYOUT_RCX=$(CURDIR)/$(1)/rcx_patterns.rules \
  LAYOUT_EXTRA_INPUTS=$(CURDIR)/$(1)/banned_cells.txt \
  LAYOUT_PICTURE=$(CURDIR)/$(4) IBC_CORE_PERIOD_PS=$(5)

# The withdrawn cells and the scaled extraction of the updated kit
define level_rules
$(1)/banned_cells.txt $(1)/replacements.tsv &: eco/banned_cells.py $$(ECO_LIBERTY)
	@mkdir -p $(1)
	python3 eco/banned_cells.py --out $(1) $$(ECO_LIBERTY)

$(1)/rc.tcl $(1)/rcx_patterns.rules &: eco/scale_rc.py flow/rc.tcl $$(ECO_KIT)/setRC.tcl $$(ECO_KIT)/rcx_patterns.rules
	@mkdir -p $(1)
	python3 eco/scale_rc.py --lef $$(ECO_TECH_LEF) $$(foreach scale,$$(ECO_CAP_SCALE),--scale $$(scale)) \
	    --rules $$(ECO_KIT)/rcx_patterns.rules --rules-out $(1)/rcx_patterns.rules \
	    --layer-rc flow/rc.tcl --kit-rc $$(ECO_KIT)/setRC.tcl --layer-rc-out $(1)/rc.tcl
endef

# Compact outline
COMPACT := build/ibc_search_compact
COMPACT_SIGNOFF_CONFIG := signoff/ibc_search_compact.toml
COMPACT_DERIVED := $(call level_derived,$(COMPACT))
COMPACT_VARS = $(call level_vars,$(COMPACT),$(COMPACT_SIGNOFF_CONFIG),flow/compact.mk,doc/ibc_search_compact_layout.png,1000)
$(eval $(call level_rules,$(COMPACT)))

.PHONY: compact own-checks-compact fast own-checks-fast

compact-%: $(COMPACT_DERIVED)
	$(MAKE) $* $(COMPACT_VARS)

compact: compact-synth compact-final

# The derivative keeps no banned cell, and its floorplan is its own.
own-checks-compact: $(COMPACT_DERIVED)
	$(MAKE) eco-check ECO_DIR=$(COMPACT) ECO_CHECK_NETLIST=$(COMPACT)/pnr/results/asap7/$(TOP)/base/6_final.v
	$(MAKE) own-checks $(COMPACT_VARS)
	$(MAKE) spare-check port-register-check $(COMPACT_VARS)

# 1.2 GHz grade of the compact outline
FAST := build/ibc_search_fast
FAST_SIGNOFF_CONFIG := signoff/ibc_search_fast.toml
FAST_DERIVED := $(call level_derived,$(FAST))
FAST_VARS = $(call level_vars,$(FAST),$(FAST_SIGNOFF_CONFIG),flow/compact.mk flow/fast.mk,doc/ibc_search_fast_layout.png,$(FAST_PERIOD_PS)) \
  SYNTH_OPTIONS="$(FAST_SYNTH_OPTIONS)"
$(eval $(call level_rules,$(FAST)))

fast-%: $(FAST_DERIVED)
	$(MAKE) $* $(FAST_VARS)

fast: fast-synth fast-final

own-checks-fast: $(FAST_DERIVED)
	$(MAKE) eco-check ECO_DIR=$(FAST) ECO_CHECK_NETLIST=$(FAST)/pnr/results/asap7/$(TOP)/base/6_final.v
	$(MAKE) own-checks vt-leakage $(FAST_VARS)
	$(MAKE) spare-check port-register-check $(FAST_VARS)

# Low-power base of the 1.0 GHz product on the compact outline
# Revision B with gated macro clocks, bank enables by read and gated
# register groups, laid out from its own netlist.
LP := build/ibc_search_lp
LP_DESIGN_FILE := designs/ibc_search_lp.json
LP_SIGNOFF_CONFIG := signoff/ibc_search_lp.toml
LP_DERIVED := $(call level_derived,$(LP))
LP_VARS = $(call level_vars,$(LP),$(LP_SIGNOFF_CONFIG),flow/compact.mk flow/lp.mk,doc/ibc_search_lp_layout.png,1000) \
  DESIGN_FILE=$(LP_DESIGN_FILE)
$(eval $(call level_rules,$(LP)))
# Each macro's clock gate must stand within this distance of its clock pin.
# The hash table's pin is in line with the north row, so the nearest row
# beside it starts past the 4 um halo and 4.7 um below the pin.
LP_GATE_DISTANCE_UM := 12

.PHONY: lp own-checks-lp

lp-%: $(LP_DERIVED)
	$(MAKE) $* $(LP_VARS)

lp: lp-synth lp-final

# The low-power base takes the compact's pin places from this generated
# file, which the compact's final DEF renews.
.PHONY: pin-places
pin-places:
	python3 scripts/pin_places.py $(COMPACT)/final/$(TOP).def --out flow/compact_pins.tcl

# The clock report runs in both modes, with the gates beside their macros.
own-checks-lp: $(LP_DERIVED)
	$(MAKE) eco-check ECO_DIR=$(LP) ECO_CHECK_NETLIST=$(LP)/pnr/results/asap7/$(TOP)/base/6_final.v
	$(MAKE) own-checks $(LP_VARS) CLOCK_GATE_DISTANCE_UM=$(LP_GATE_DISTANCE_UM)
	$(MAKE) clock-report $(LP_VARS) CLOCK_REPORT_MODE=shift CLOCK_GATE_DISTANCE_UM=$(LP_GATE_DISTANCE_UM)
	$(MAKE) spare-check port-register-check $(LP_VARS)

# Four-lane derivative of the low-power base on the compact outline
# The low-power base with LANES = 4, set by its design file, laid out from
# its own netlist with the base's settings and checked as the base is.
LP4 := build/ibc_search_lp4
LP4_DESIGN_FILE := designs/ibc_search_lp4.json
LP4_SIGNOFF_CONFIG := signoff/ibc_search_lp4.toml
LP4_DERIVED := $(call level_derived,$(LP4))
LP4_VARS = $(call level_vars,$(LP4),$(LP4_SIGNOFF_CONFIG),flow/compact.mk flow/lp.mk flow/lp4.mk,doc/ibc_search_lp4_layout.png,1000) \
  DESIGN_FILE=$(LP4_DESIGN_FILE)
$(eval $(call level_rules,$(LP4)))

.PHONY: lp4 own-checks-lp4

lp4-%: $(LP4_DERIVED)
	$(MAKE) $* $(LP4_VARS)

lp4: lp4-synth lp4-final

own-checks-lp4: $(LP4_DERIVED)
	$(MAKE) eco-check ECO_DIR=$(LP4) ECO_CHECK_NETLIST=$(LP4)/pnr/results/asap7/$(TOP)/base/6_final.v
	$(MAKE) own-checks $(LP4_VARS) CLOCK_GATE_DISTANCE_UM=$(LP_GATE_DISTANCE_UM)
	$(MAKE) clock-report $(LP4_VARS) CLOCK_REPORT_MODE=shift CLOCK_GATE_DISTANCE_UM=$(LP_GATE_DISTANCE_UM)
	$(MAKE) spare-check port-register-check $(LP4_VARS)

# The sign-off bench can't bind the lane probe, so its candidate count is
# the model's. The probed bench must find design and model at four lanes
# and at least 30,000 candidates a superblock scored by the design's lanes.
# Its bad case is the workload run's report of the three-lane base.
LANE_FIGURES_LOG ?= $(LP4)/bench/run1.log
LANE_FIGURES_LANES := 4
LANE_FIGURES_MIN_CANDIDATES := 30000

.PHONY: lp4-bench-figures lane-figures lane-figures-case
lp4-bench-figures:
	$(MAKE) lp4-bench
	$(MAKE) lane-figures

lane-figures:
	@test -s $(LANE_FIGURES_LOG) || { echo "lane-figures: $(LANE_FIGURES_LOG) is missing"; exit 1; }
	@grep -qx 'FIGURE lanes $(LANE_FIGURES_LANES)' $(LANE_FIGURES_LOG) \
	    || { echo "lane-figures: the workload run did not report $(LANE_FIGURES_LANES) lanes"; exit 1; }
	@grep -qx 'model and design at $(LANE_FIGURES_LANES) lanes' $(LANE_FIGURES_LOG) \
	    || { echo "lane-figures: the probe did not find design and model at $(LANE_FIGURES_LANES) lanes"; exit 1; }
	@candidates=$$(sed -n 's/^FIGURE sb_candidates //p' $(LANE_FIGURES_LOG)); \
	    test -n "$$candidates" || { echo "lane-figures: no sb_candidates figure"; exit 1; }; \
	    test "$$candidates" -ge $(LANE_FIGURES_MIN_CANDIDATES) \
	    || { echo "lane-figures: $$candidates candidates a superblock, under $(LANE_FIGURES_MIN_CANDIDATES)"; exit 1; }; \
	    echo "lane-figures: design and model at $(LANE_FIGURES_LANES) lanes, $$candidates candidates a superblock scored by the design's lanes"

lane-figures-case:
	@mkdir -p $(CASES_DIR)
	@$(call expect_failure,$(MAKE) --no-print-directory lane-figures LANE_FIGURES_LOG=tests/cases/bench_three_lanes.txt,lane_figures_three,did not report 4 lanes)

# Revision B by a metal-only change of each product base
# Each synthesizes revision B with its base's settings, and patches the
# base's routed database on its spare cells.
REVB_DESIGN_FILE := designs/ibc_search_revb.json
COMPACT_MECO := build/ibc_search_compact_meco
COMPACT_MECO_SIGNOFF_CONFIG := signoff/ibc_search_compact_meco.toml
COMPACT_MECO_DERIVED := $(call level_derived,$(COMPACT_MECO))
COMPACT_MECO_VARS = $(call level_vars,$(COMPACT_MECO),$(COMPACT_MECO_SIGNOFF_CONFIG),flow/compact.mk,doc/ibc_search_compact_meco_layout.png,1000) \
  DESIGN_FILE=$(REVB_DESIGN_FILE)
$(eval $(call level_rules,$(COMPACT_MECO)))

FAST_MECO := build/ibc_search_fast_meco
FAST_MECO_SIGNOFF_CONFIG := signoff/ibc_search_fast_meco.toml
FAST_MECO_DERIVED := $(call level_derived,$(FAST_MECO))
FAST_MECO_VARS = $(call level_vars,$(FAST_MECO),$(FAST_MECO_SIGNOFF_CONFIG),flow/compact.mk flow/fast.mk,doc/ibc_search_fast_meco_layout.png,$(FAST_PERIOD_PS)) \
  SYNTH_OPTIONS="$(FAST_SYNTH_OPTIONS)" DESIGN_FILE=$(REVB_DESIGN_FILE)
$(eval $(call level_rules,$(FAST_MECO)))

compact-meco-%: $(COMPACT_MECO_DERIVED)
	$(MAKE) $* $(COMPACT_MECO_VARS)

fast-meco-%: $(FAST_MECO_DERIVED)
	$(MAKE) $* $(FAST_MECO_VARS)

# Named here, so that compact-% and fast-% don't take them. Each needs its
# base's final database and does not rebuild it.
.PHONY: compact-meco fast-meco own-checks-compact-meco own-checks-fast-meco
compact-meco: compact-meco-synth compact-meco-meco

fast-meco: fast-meco-synth fast-meco-meco

# Own checks of a revision B level: no banned cell, scan shift through
# the base's chains, reset of revision B, clocks, Vt mix, the floorplan,
# the spares and the port registers of the patched database
meco_check_vars = LAYOUT_RESULTS=$(CURDIR)/$(1)/pnr/results/asap7/$(TOP)/meco
define meco_own_checks
	$(MAKE) eco-check ECO_DIR=$(1) ECO_CHECK_NETLIST=$(1)/$(TOP).v
	$(MAKE) scan-check $(2) $(call meco_check_vars,$(1)) SCAN_CHAINS=$(CURDIR)/$(3)/pnr/results/asap7/$(TOP)/base/4_scan_chains.txt
	$(MAKE) reset-check clock-report $(2) $(call meco_check_vars,$(1))
	tclsh scripts/check_vt_mix.tcl $(1)/$(TOP).def 35
	LAYOUT_ODB=$(CURDIR)/$(1)/pnr/results/asap7/$(TOP)/meco/6_final.odb LAYOUT_CONFIG=$(CURDIR)/flow/compact.mk \
	    LAYOUT_CONFIG_FILES="$(CURDIR)/flow/config.mk $(CURDIR)/flow/compact.mk" \
	    $(PNR) -no_init -exit $(CURDIR)/scripts/check_floorplan.tcl
	$(MAKE) spare-check port-register-check $(2) CHECK_DEF=$(1)/$(TOP).def \
	    LAYOUT_RESULTS=$(CURDIR)/$(3)/pnr/results/asap7/$(TOP)/base
endef

own-checks-compact-meco: $(COMPACT_MECO_DERIVED)
	$(call meco_own_checks,$(COMPACT_MECO),$(COMPACT_MECO_VARS),$(COMPACT))

own-checks-fast-meco: $(FAST_MECO_DERIVED)
	$(call meco_own_checks,$(FAST_MECO),$(FAST_MECO_VARS),$(FAST))

# Spare cells and port registers of the compact outline and the grade
# (Plan of ibc_search, sections Spare cells and I/O budgets)
SPARE_TYPES := tielo inv buf nand2 nor2 and2 or2 xor2 aoi21 oai21 dffhqn
SPARE_LIMITS := --max-distance 25 --max-distance-control 15 --metric euclidean --min-share 1 --max-share 2
PORT_REGISTER_LIMITS := --max-distance 35
CASES_DIR := build/checks_cases
CHECK_DEF ?= $(BUILD)/final/$(TOP).def

.PHONY: spare-check port-register-check check-cases lookup-proof lookup-proof-case

# Lookups against the store writes that the store word 13 clock mutant
# needs (Verification of ibc_search, section Coverage and mutants). The proof
# must pass; on the bad case (the intake no longer waits for the main pass)
# the search without invariants must find a counterexample to the property.
PROOF_DIR := build/proofs

lookup-proof:
	@mkdir -p $(PROOF_DIR)
	python3 tests/mutant_store13_lookup_proof.py --work $(PROOF_DIR)/lookup | tee $(PROOF_DIR)/lookup.txt

lookup-proof-case:
	@mkdir -p $(CASES_DIR)
	@$(call expect_failure,python3 tests/mutant_store13_lookup_proof.py --pdr --limit 600 --work $(PROOF_DIR)/lookup_case --patch tests/cases/lookup_intake_unbounded.patch,lookup_intake_unbounded,lookup property fail)

spare-check:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/spare_map.py $(CHECK_DEF) $(CHECKS_DIR)/spare_map.csv
	python3 scripts/check_spares.py $(CHECK_DEF) --map $(CHECKS_DIR)/spare_map.csv \
	    --types $(SPARE_TYPES) $(SPARE_LIMITS) | tee $(CHECKS_DIR)/spares.txt

port-register-check:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_port_registers.py $(CHECK_DEF) $(PORT_REGISTER_LIMITS) \
	    --listing $(LAYOUT_RESULTS)/3_port_registers.txt | tee $(CHECKS_DIR)/port_registers.txt

# Each of these checks must fail on its bad case, with the fault it is
# meant to find
expect_failure = if $(1) > $(CASES_DIR)/$(2).txt 2>&1; then cat $(CASES_DIR)/$(2).txt; \
  echo "check-cases: $(2) passed"; exit 1; fi; grep -q '$(3)' $(CASES_DIR)/$(2).txt \
  || { cat $(CASES_DIR)/$(2).txt; echo "check-cases: $(2) failed otherwise"; exit 1; }; \
  echo "check-cases: $(2) failed as expected"

check-cases: meco-check-cases
	@mkdir -p $(CASES_DIR)
	@$(call expect_failure,python3 scripts/spare_map.py tests/cases/spares_none.def $(CASES_DIR)/spare_map.csv,spare_map_none,no spare cell)
	@$(call expect_failure,python3 scripts/check_spares.py tests/cases/spares_none.def --types $(SPARE_TYPES) $(SPARE_LIMITS),spares_none,no spare cell)
	@$(call expect_failure,python3 scripts/check_spares.py tests/cases/spares_far.def --types $(SPARE_TYPES) $(SPARE_LIMITS),spares_far,u_ring.load_q stands)
	@$(call expect_failure,python3 scripts/check_spares.py tests/cases/spares_far.def --map tests/cases/spares_missing_type.csv --types $(SPARE_TYPES) --max-distance 100 --max-distance-control 100,spares_missing_type,planned type dffhqn is missing)
	@$(call expect_failure,python3 scripts/check_spares.py tests/cases/components_unparsed.def --types $(SPARE_TYPES) $(SPARE_LIMITS),spares_unparsed,not understood)
	@$(call expect_failure,python3 scripts/check_port_registers.py tests/cases/port_registers_far.def $(PORT_REGISTER_LIMITS),port_registers_far,res_data.0.: u_result.res_q.0. stands)
	@$(call expect_failure,python3 scripts/check_port_registers.py tests/cases/components_unparsed.def $(PORT_REGISTER_LIMITS),port_registers_unparsed,not understood)
	@$(call expect_failure,python3 scripts/pin_places.py tests/cases/components_unparsed.def --out $(CASES_DIR)/pin_places.tcl,pin_places_none,no PINS section)

# Sign-off
# Rebuilds every level from clean build folders (baseline, ECO, compact
# outline, 1.2 GHz grade, the metal-only revision B of the last two, the
# low-power base and its four-lane derivative), runs every check and the
# own checks on each, and builds the hand-off views. Each level is a
# pipeline of steps in build/release, and SIGNOFF_JOBS of them run side by
# side, each layout at the flow's pinned thread count. A release sign-off
# run of the larger levels takes more than 10 GB at its peaks, and on this
# 47 GB machine three side by side, and then two (the baseline's and the
# ECO's), ran out of memory and had one killed, so the default runs one
# step at a time. A step that fails
# is written down and the others go on. A sign-off run needs the final
# DEF that its [frozen] table names, so it waits for that layout.
ECO_SIGNOFF_CONFIG := signoff/ibc_search_eco.toml
# --release for the release run. A low-power level takes the same flags
# unless a goal of it stands pending, when it runs without --release.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 1
LP_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
LP4_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
ECO_LAYOUT_RESULTS = $(ECO_RESULTS)
RELEASE := build/release
RELEASE_LEVELS := ibc_search ibc_search_eco ibc_search_compact ibc_search_fast ibc_search_compact_meco \
  ibc_search_fast_meco ibc_search_lp ibc_search_lp4

# Each step's own makes run one job at a time, since a level's targets
# (synthesis, then the layout) rely on their order.
RELEASE_MAKE = $(MAKE) -j1

# Run a step's commands, log them and write down how they ended
release_step = @mkdir -p $(RELEASE); echo "release: $(1) started $$(date -u +%H:%M:%S)"; \
  if ( $(2) ) > $(RELEASE)/$(1).log 2>&1; then echo passed > $(RELEASE)/$(1).status; \
  else echo failed > $(RELEASE)/$(1).status; fi; \
  echo "release: $(1) $$(cat $(RELEASE)/$(1).status) $$(date -u +%H:%M:%S)"

# Sign-off run of a configuration to its log
release_signoff = signoff run $(1) $(2) 2>&1 | tee build/$(3).log

.PHONY: release-layout-base release-layout-compact release-layout-fast release-layout-lp release-layout-lp4 \
  release-base release-eco release-compact release-fast release-compact-meco release-fast-meco release-lp \
  release-lp4 release-cases release-levels

# Layouts
release-layout-base:
	$(call release_step,layout_base,$(RELEASE_MAKE) synth && $(RELEASE_MAKE) $(FINAL_TARGET))

release-layout-compact:
	$(call release_step,layout_compact,$(RELEASE_MAKE) compact)

release-layout-fast:
	$(call release_step,layout_fast,$(RELEASE_MAKE) fast)

release-layout-lp:
	$(call release_step,layout_lp,$(RELEASE_MAKE) lp)

release-layout-lp4:
	$(call release_step,layout_lp4,$(RELEASE_MAKE) lp4)

# Sign-off and own checks of each level
release-base: release-layout-base
	$(call release_step,ibc_search,$(call release_signoff,$(SIGNOFF_CONFIG),$(SIGNOFF_FLAGS),signoff) \
	    && $(RELEASE_MAKE) own-checks && $(RELEASE_MAKE) views)

release-eco: release-layout-base
	$(call release_step,ibc_search_eco,$(RELEASE_MAKE) eco && $(call release_signoff,$(ECO_SIGNOFF_CONFIG),$(SIGNOFF_FLAGS),signoff_eco) \
	    && $(RELEASE_MAKE) own-checks-eco && $(RELEASE_MAKE) views-eco)

release-compact: release-layout-compact release-layout-base
	$(call release_step,ibc_search_compact,$(call release_signoff,$(COMPACT_SIGNOFF_CONFIG),$(SIGNOFF_FLAGS),signoff_compact) \
	    && $(RELEASE_MAKE) own-checks-compact && $(RELEASE_MAKE) views-compact)

release-fast: release-layout-fast release-layout-base
	$(call release_step,ibc_search_fast,$(call release_signoff,$(FAST_SIGNOFF_CONFIG),$(SIGNOFF_FLAGS),signoff_fast) \
	    && $(RELEASE_MAKE) own-checks-fast && $(RELEASE_MAKE) views-fast)

release-compact-meco: release-layout-compact
	$(call release_step,ibc_search_compact_meco,$(RELEASE_MAKE) compact-meco \
	    && $(call release_signoff,$(COMPACT_MECO_SIGNOFF_CONFIG),$(SIGNOFF_FLAGS),signoff_compact_meco) \
	    && $(RELEASE_MAKE) own-checks-compact-meco && $(RELEASE_MAKE) views-compact-meco)

release-fast-meco: release-layout-fast
	$(call release_step,ibc_search_fast_meco,$(RELEASE_MAKE) fast-meco \
	    && $(call release_signoff,$(FAST_MECO_SIGNOFF_CONFIG),$(SIGNOFF_FLAGS),signoff_fast_meco) \
	    && $(RELEASE_MAKE) own-checks-fast-meco && $(RELEASE_MAKE) views-fast-meco)

release-lp: release-layout-lp release-layout-compact
	$(call release_step,ibc_search_lp,$(call release_signoff,$(LP_SIGNOFF_CONFIG),$(LP_SIGNOFF_FLAGS),signoff_lp) \
	    && $(RELEASE_MAKE) own-checks-lp && $(RELEASE_MAKE) views-lp)

# The four-lane level also runs its bench with the lane probe.
release-lp4: release-layout-lp4 release-layout-compact
	$(call release_step,ibc_search_lp4,$(call release_signoff,$(LP4_SIGNOFF_CONFIG),$(LP4_SIGNOFF_FLAGS),signoff_lp4) \
	    && $(RELEASE_MAKE) own-checks-lp4 && $(RELEASE_MAKE) views-lp4 && $(RELEASE_MAKE) lp4-bench-figures)

# Bad cases of the own checks, and the released RTL against its release
release-cases:
	$(call release_step,cases,$(RELEASE_MAKE) check-cases lane-figures-case power-tests-levels power-tests-cases power-breakdown-case \
	    frozen-rtl frozen-rtl-case && $(RELEASE_MAKE) power-tests-cases POWER_DESIGN_FILE=$(LP4_DESIGN_FILE))

# The layouts come first, the baseline's and the compact's before the
# rest, since most sign-off runs wait for them.
release-levels: release-layout-base release-layout-compact release-layout-fast release-layout-lp release-layout-lp4 \
  release-base release-eco release-compact release-fast release-compact-meco release-fast-meco release-lp release-lp4 \
  release-cases

signoff:
	rm -rf $(BUILD) build/ibc_search_eco $(COMPACT) $(FAST) $(COMPACT_MECO) $(FAST_MECO) $(LP) $(LP4) \
	    build/views build/checks build/checks_eco $(RELEASE)
	$(MAKE) $(VIEWS_KIT_LIST)
	@start=$$(date +%s); $(MAKE) -j$(SIGNOFF_JOBS) release-levels; \
	echo "signoff: $$(( ($$(date +%s) - start) / 60 )) minutes with $(SIGNOFF_JOBS) steps side by side"
	@status=0; \
	for step in layout_base layout_compact layout_fast layout_lp layout_lp4 $(RELEASE_LEVELS) cases; do \
	    result=$$(cat $(RELEASE)/$$step.status 2>/dev/null || echo "not run"); \
	    echo "signoff: step $$step $$result"; test "$$result" = passed || status=1; \
	done; \
	for level in $(RELEASE_LEVELS); do \
	    log=build/signoff$${level#ibc_search}.log; \
	    echo "signoff: $$level $$(tail -n 1 $$log 2>/dev/null || echo 'no sign-off log')"; \
	done; \
	exit $$status

# Own checks of what sign-off does not measure
own-checks: scan-check reset-check clock-report vt-mix
	$(MAKE) $(FLOORPLAN_CHECK_TARGET)

vt-mix:
	tclsh scripts/check_vt_mix.tcl $(BUILD)/final/$(TOP).def 35

# SLVT share by unit and the leakage that SLVT costs, at the typical corner
vt-leakage:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/vt_leakage.py $(BUILD)/final/$(TOP).def --lib-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM \
	    | tee $(CHECKS_DIR)/vt_leakage.txt

# Workload power of a sign-off run by unit and class, with the registers
# that still load on every cycle of the root clock
POWER_RUN ?= build/signoff_compact
POWER_LIMITS ?= signoff/ibc_search_compact.limits.toml

.PHONY: power-breakdown power-breakdown-case

power-breakdown:
	python3 scripts/power_breakdown.py $(POWER_RUN) --limits $(POWER_LIMITS) --out $(POWER_RUN)/power_breakdown.txt

# The case's sign-off total is 0.25 mW above its instance rows.
power-breakdown-case:
	@mkdir -p $(CASES_DIR)
	@$(call expect_failure,python3 scripts/power_breakdown.py tests/cases/power_breakdown_bad --limits tests/cases/power_breakdown_bad/limits.toml,power_breakdown_bad,power_mw 3.086 mW differs from the sign-off)

# Own checks of the ECO database: no banned cell, scan, clocks and Vt mix.
# The ECO keeps the baseline's chains and floorplan.
own-checks-eco: eco-check
	$(MAKE) scan-check LAYOUT_RESULTS=$(ECO_LAYOUT_RESULTS) CHECKS_DIR=build/checks_eco \
	    SCAN_CHAINS=$(LAYOUT_RESULTS)/4_scan_chains.txt
	$(MAKE) clock-report LAYOUT_RESULTS=$(ECO_LAYOUT_RESULTS) CHECKS_DIR=build/checks_eco
	tclsh scripts/check_vt_mix.tcl $(ECO_DIR)/$(TOP).def 35

clean:
	rm -rf $(BUILD) build/signoff_ci build/signoff_early build/signoff_early_synth
