# Lane count studies

# Include after tools/tools.mk. Every run and log stays in LANES_DIR, and
# each design file named here runs once.
LANES_DIR := build/lanes
LANES_CASES_DIR := $(LANES_DIR)/cases
LANES_LEVELS := ibc_search_lp ibc_search_lp4
LANES_TIMEOUT_S ?= 600
LANES_THREADS ?= 2

.PHONY: distinct-vectors distinct-vectors-case

# Fields of a design file
lanes_field = $(shell python3 -c 'import json; d = json.load(open("$(1)")); print($(2))')
lanes_defines = $(call lanes_field,$(1)," ".join(f"+define+{name}={value}" for name, value in (d.get("defines") or {}).items()))
lanes_sources = $(call lanes_field,$(1)," ".join([f.replace("rtl/", "$(2)/", 1) for f in d["files"]] + d["bench"]["files"]))

# Distinct vector probe beside the bench on design file $(1), with the RTL
# taken from folder $(2) and the bench's plusargs $(3)
distinct_vectors_sim = timeout $(LANES_TIMEOUT_S) $(SIM) sim --threads $(LANES_THREADS) --build-threads $(LANES_THREADS) \
  --seed 1 --top $(call lanes_field,$(1),d["bench"]["top"]) --top distinct_vectors_probe -y tb/models +libext+.sv \
  $(foreach define,$(BENCH_DEFINES),+define+$(define)) $(call lanes_defines,$(1)) $(call lanes_sources,$(1),$(2)) \
  tests/distinct_vectors_probe.sv $(3) +period_ns=$(call lanes_field,$(1),d["clocks"][0]["period_ns"])

# Workload of one level
lanes-workload-%:
	@mkdir -p $(LANES_DIR)
	@echo "distinct-vectors: workload of designs/$*.json by $(SIM)"
	@start=$$(date +%s); status=0; \
	    $(call distinct_vectors_sim,designs/$*.json,rtl,+test=workload) 2>&1 | tee $(LANES_DIR)/$*.log \
	    | grep --line-buffered -E '^(distinct_vectors|DISTINCT VECTORS|BENCH|running case|FIGURE)' || status=1; \
	    echo "distinct-vectors: designs/$*.json ran in $$(( $$(date +%s) - start )) s"; \
	    if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $(LANES_DIR)/$*.log \
	        || ! tail -n 1 $(LANES_DIR)/$*.log | grep -qx 'DISTINCT VECTORS PASS'; then \
	        tail -n 20 $(LANES_DIR)/$*.log; echo "distinct-vectors: did not end on BENCH PASS and DISTINCT VECTORS PASS, see $(LANES_DIR)/$*.log"; exit 1; \
	    fi

# Both lane counts in one table, per superblock that scores candidates
distinct-vectors: $(addprefix lanes-workload-,$(LANES_LEVELS))
	@echo "distinct-vectors: per superblock of the workload that scores candidates"
	@printf '%-16s %-6s %-32s %8s %10s %8s\n' level lanes measure min mean max
	@for level in $(LANES_LEVELS); do \
	    grep '^distinct_vectors: RESULT ' $(LANES_DIR)/$$level.log | awk -v level=$$level ' \
	        BEGIN { name["scored"] = "scored candidates"; name["groups8"] = "distinct groups, per 8x8 block"; \
	                name["distinct8"] = "distinct vectors, per 8x8 block"; name["distinct16"] = "distinct vectors, per 16x16"; \
	                name["distinct_sb"] = "distinct vectors, superblock" } \
	        { printf "%-16s %-6s %-32s %8s %10s %8s\n", level, $$4, name[$$5], $$7, $$9, $$11; rows++ } \
	        END { exit rows == 5 ? 0 : 1 }' \
	    || { echo "distinct-vectors: $(LANES_DIR)/$$level.log lacks its five results"; exit 1; }; \
	done

# Bad cases
# $(1) is the run, $(2) the case and $(3) the message of the fault that the
# case stands for.
lanes_expect_failure = log=$(LANES_CASES_DIR)/$(2).txt; \
  if $(1) > $$log 2>&1 && tail -n 1 $$log | grep -qx 'DISTINCT VECTORS PASS'; then \
      tail -n 20 $$log; echo "distinct-vectors-case: $(2) passed"; exit 1; fi; \
  grep -q '$(3)' $$log || { tail -n 20 $$log; echo "distinct-vectors-case: $(2) failed otherwise, see $$log"; exit 1; }; \
  echo "distinct-vectors-case: $(2) failed as expected: $$(grep -m 1 '$(3)' $$log)"

# The ring test ends on tiles of one superblock, which have no valid
# reference, so the probe has no candidate to count while the bench passes.
# With the result unit renamed the probe can't reach its signals, and the
# simulator must refuse to build it.
distinct-vectors-case:
	@mkdir -p $(LANES_CASES_DIR)
	@$(call lanes_expect_failure,$(call distinct_vectors_sim,designs/ibc_search_lp.json,rtl,$(shell cat tests/cases/distinct_vectors_ring.args)),distinct_vectors_ring,no superblock of the last session scored a candidate)
	@grep -qx 'BENCH PASS' $(LANES_CASES_DIR)/distinct_vectors_ring.txt \
	    || { echo "distinct-vectors-case: the bench did not pass with tests/cases/distinct_vectors_ring.args, see $(LANES_CASES_DIR)/distinct_vectors_ring.txt"; exit 1; }
	@rm -rf $(LANES_CASES_DIR)/distinct_vectors_result_renamed && mkdir -p $(LANES_CASES_DIR)/distinct_vectors_result_renamed \
	    && cp -r rtl $(LANES_CASES_DIR)/distinct_vectors_result_renamed/ \
	    && patch -s -p1 -d $(LANES_CASES_DIR)/distinct_vectors_result_renamed -i $(CURDIR)/tests/cases/distinct_vectors_result_renamed.patch \
	    || { echo "distinct-vectors-case: tests/cases/distinct_vectors_result_renamed.patch does not apply to rtl/"; exit 1; }
	@$(call lanes_expect_failure,$(call distinct_vectors_sim,designs/ibc_search_lp.json,$(LANES_CASES_DIR)/distinct_vectors_result_renamed/rtl,+test=workload),distinct_vectors_result_renamed,distinct_vectors_probe.sv:[0-9]*: error: u_result is not declared)
