# Alignment activity of revision B and the low-power base

# Include after tools/tools.mk. Every run and log stays in ALIGN_ACTIVITY_DIR.
ALIGN_ACTIVITY_DIR := build/align_activity
ALIGN_ACTIVITY_RUN ?= +test=workload +period_ns=1.0
ALIGN_ACTIVITY_THREADS ?= 2
ALIGN_ACTIVITY_TIMEOUT_S ?= 600

.PHONY: align-activity align-activity-cases

# Sources and defines of a design file, with the RTL taken from folder $(2)
align_activity_field = $(shell python3 -c 'import json; d = json.load(open("$(1)")); print($(2))')
align_activity_sources = $(call align_activity_field,$(1)," ".join([f.replace("rtl/", "$(2)/", 1) for f in d["files"]] + d["bench"]["files"]))
align_activity_defines = $(call align_activity_field,$(1)," ".join(f"+define+{name}={value}" for name, value in (d.get("defines") or {}).items()))

# Probe beside the bench on design file $(1), RTL folder $(2) and run $(3)
align_activity_sim = timeout $(ALIGN_ACTIVITY_TIMEOUT_S) $(SIM) sim --threads $(ALIGN_ACTIVITY_THREADS) \
  --build-threads $(ALIGN_ACTIVITY_THREADS) --seed 1 --top ibc_search_tb --top align_activity_probe -y tb/models +libext+.sv \
  $(call align_activity_defines,$(1)) $(call align_activity_sources,$(1),$(2)) tests/align_activity_probe.sv $(3)

# Run the probe into log $(4) and check its end
align_activity_check = status=0; $(call align_activity_sim,$(1),$(2),$(3)) > $(4) 2>&1 || status=$$?; \
  if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $(4) || ! tail -n 1 $(4) | grep -qx 'ALIGN ACTIVITY PASS'; then \
      tail -n 20 $(4); echo "align-activity: $(1) exited $$status without BENCH PASS and ALIGN ACTIVITY PASS, see $(4)"; exit 1; \
  fi

# Run design file $(1) and show its cycle count
align_activity_design = echo "align-activity: workload of $(1) by $(SIM)"; \
  $(call align_activity_check,$(1),rtl,$(ALIGN_ACTIVITY_RUN),$(ALIGN_ACTIVITY_DIR)/$(basename $(notdir $(1))).log); \
  grep -m 1 'core cycles' $(ALIGN_ACTIVITY_DIR)/$(basename $(notdir $(1))).log

align-activity:
	@mkdir -p $(ALIGN_ACTIVITY_DIR)
	@$(call align_activity_design,designs/ibc_search_revb.json)
	@$(call align_activity_design,designs/ibc_search_lp.json)
# Join the two tables by bus, toggles in 1,000 core cycles
	@awk '/^align_activity: (input|register|shifter|output) / { \
	        key = $$2 " " $$3; \
	        if (FILENAME ~ /revb/) { revb[key] = $$6; bits[key] = $$4; order[++count] = key } else lp[key] = $$6 } \
	    END { \
	        printf "align-activity: %-8s %-18s %6s %12s %12s %8s\n", "group", "bus", "bits", "revision B", "low power", "change"; \
	        for (i = 1; i <= count; i++) { \
	            key = order[i]; split(key, part, " "); \
	            if (!(key in lp)) { print "align-activity: " key " is missing from the low-power log"; failed = 1; continue } \
	            change = (revb[key] > 0) ? sprintf("%+.1f%%", 100 * (lp[key] - revb[key]) / revb[key]) : "-"; \
	            printf "align-activity: %-8s %-18s %6d %12.1f %12.1f %8s\n", part[1], part[2], bits[key], revb[key], lp[key], change } \
	        if (count == 0) { print "align-activity: no table line in the logs"; failed = 1 } \
	        exit failed }' $(ALIGN_ACTIVITY_DIR)/ibc_search_revb.log $(ALIGN_ACTIVITY_DIR)/ibc_search_lp.log

# Bad cases
# Each run must fail with the probe's or the simulator's message, on a copy
# of the RTL whose alignment instance is renamed, and on one whose alignment
# unit takes no clock.
ALIGN_ACTIVITY_CASES_DIR := $(ALIGN_ACTIVITY_DIR)/cases

# $(1) is the case, $(2) the RTL folder and $(3) the message
align_activity_expect_failure = log=$(ALIGN_ACTIVITY_CASES_DIR)/$(1).txt; \
  if ( $(call align_activity_check,designs/ibc_search_lp.json,$(2),$(ALIGN_ACTIVITY_RUN),$$log) ) > /dev/null; then \
      echo "align-activity-cases: $(1) passed"; exit 1; fi; \
  grep -q "$(3)" $$log || { tail -n 20 $$log; echo "align-activity-cases: $(1) failed otherwise, see $$log"; exit 1; }; \
  echo "align-activity-cases: $(1) failed as expected: $$(grep -m 1 "$(3)" $$log)"

# Copy the RTL into case $(1) and apply the case's patch
align_activity_patched_rtl = mkdir -p $(ALIGN_ACTIVITY_CASES_DIR)/$(1) && cp -r rtl $(ALIGN_ACTIVITY_CASES_DIR)/$(1)/ \
  && patch -s -p1 -d $(ALIGN_ACTIVITY_CASES_DIR)/$(1) -i $(CURDIR)/tests/cases/align_activity_$(1).patch \
  || { echo "align-activity-cases: tests/cases/align_activity_$(1).patch does not apply to rtl/"; exit 1; }

align-activity-cases:
	@rm -rf $(ALIGN_ACTIVITY_CASES_DIR) && mkdir -p $(ALIGN_ACTIVITY_CASES_DIR)
	@$(call align_activity_patched_rtl,renamed)
	@$(call align_activity_expect_failure,renamed,$(ALIGN_ACTIVITY_CASES_DIR)/renamed/rtl,u_align is not declared)
	@$(call align_activity_patched_rtl,no_clock)
	@$(call align_activity_expect_failure,no_clock,$(ALIGN_ACTIVITY_CASES_DIR)/no_clock/rtl,no core cycle was counted)
