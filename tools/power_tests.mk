# Own tests of the low-power base

# Include after tools/tools.mk. POWER_DESIGN_FILE names the level, and
# every run and log of a level stays in its own POWER_DIR.
POWER_DESIGN_FILE := designs/ibc_search_lp.json
POWER_LEVELS := designs/ibc_search_lp.json designs/ibc_search_lp4.json
POWER_LEVEL = $(basename $(notdir $(POWER_DESIGN_FILE)))
POWER_DIR_ibc_search_lp := build/power_tests
POWER_DIR_ibc_search_lp4 := build/power_tests_lp4
POWER_ESTIMATE_ibc_search_lp := tests/cases/power_edges_estimate.txt
POWER_ESTIMATE_ibc_search_lp4 := tests/cases/power_edges_estimate_lp4.txt
POWER_DIR = $(POWER_DIR_$(POWER_LEVEL))
POWER_CASES_DIR = $(POWER_DIR)/cases
POWER_ESTIMATE = $(POWER_ESTIMATE_$(POWER_LEVEL))
POWER_REVB_DESIGN_FILE := designs/ibc_search_revb.json
POWER_TIMEOUT_S ?= 600

.PHONY: power-window power-edges power-banks power-access power-scan power-tests power-tests-lp4 power-tests-levels power-tests-cases

# Stop on a design file that is not a low-power level
power_level_check = test -n "$(POWER_DIR)" -a -n "$(POWER_ESTIMATE)" \
  || { echo "power: $(POWER_DESIGN_FILE) is not one of the low-power levels $(POWER_LEVELS)"; exit 1; }

# Sources and defines of a design file
power_field = $(shell python3 -c 'import json; d = json.load(open("$(1)")); print($(2))')
power_sources = $(call power_field,$(1)," ".join(d["files"] + d["bench"]["files"]))
power_defines = $(call power_field,$(1)," ".join(f"+define+{name}={value}" for name, value in (d.get("defines") or {}).items()))

# Window test on the RTL in folder $(1)
POWER_WINDOW_RTL := ibc_clock_gate.sv ibc_sram_256x256.sv ibc_window.sv
power_window_sim = timeout $(POWER_TIMEOUT_S) $(SIM) sim --seed 1 --top power_window_tb -y tb/models +libext+.sv \
  $(call power_defines,$(POWER_DESIGN_FILE)) $(addprefix $(1)/,$(POWER_WINDOW_RTL)) tests/power_window_tb.sv

# Edge probe beside the bench on design file $(1), with the defines $(2)
# on top of the file's own
power_edges_sim = timeout $(POWER_TIMEOUT_S) $(SIM) sim --seed 1 --top ibc_search_tb --top power_edges_probe -y tb/models +libext+.sv \
  $(call power_defines,$(1)) $(2) $(call power_sources,$(1)) tests/power_edges_probe.sv \
  +test=workload +period_ns=1.0 +edges_estimate=$(POWER_ESTIMATE)

# Bank enable probe beside the bench, on the design file's RTL taken from
# folder $(1)
power_rtl_sources = $(call power_field,$(POWER_DESIGN_FILE)," ".join([f.replace("rtl/", "$(1)/", 1) for f in d["files"]] + d["bench"]["files"]))
power_banks_sim = timeout $(POWER_TIMEOUT_S) $(SIM) sim --seed 1 --top ibc_search_tb --top power_banks_probe -y tb/models +libext+.sv \
  $(call power_defines,$(POWER_DESIGN_FILE)) $(call power_rtl_sources,$(1)) tests/power_banks_probe.sv \
  +test=workload +period_ns=1.0

# Access probe and scan_en probe beside the bench, on the RTL in folder $(1)
power_access_sim = timeout $(POWER_TIMEOUT_S) $(SIM) sim --seed 1 --top ibc_search_tb --top power_access_probe -y tb/models +libext+.sv \
  $(call power_defines,$(POWER_DESIGN_FILE)) $(call power_rtl_sources,$(1)) tests/power_access_probe.sv \
  +test=workload +period_ns=1.0
power_scan_sim = timeout $(POWER_TIMEOUT_S) $(SIM) sim --seed 1 --top ibc_search_tb --top power_scan_probe -y tb/models +libext+.sv \
  $(call power_defines,$(POWER_DESIGN_FILE)) $(call power_rtl_sources,$(1)) tests/power_scan_probe.sv \
  +test=workload +period_ns=1.0

power-window:
	@$(power_level_check)
	@mkdir -p $(POWER_DIR)
	@echo "power-window: window of $(POWER_DESIGN_FILE) by $(SIM)"
	@status=0; $(call power_window_sim,rtl) 2>&1 | tee $(POWER_DIR)/window.log \
	    | grep --line-buffered -E '^(power_window|POWER WINDOW)' || status=1; \
	    if [ $$status -ne 0 ] || ! tail -n 1 $(POWER_DIR)/window.log | grep -qx 'POWER WINDOW PASS'; then \
	        tail -n 20 $(POWER_DIR)/window.log; echo "power-window: did not end on POWER WINDOW PASS, see $(POWER_DIR)/window.log"; exit 1; \
	    fi

power-edges:
	@$(power_level_check)
	@mkdir -p $(POWER_DIR)
	@echo "power-edges: workload of $(POWER_DESIGN_FILE) by $(SIM), estimates in $(POWER_ESTIMATE)"
	@status=0; $(call power_edges_sim,$(POWER_DESIGN_FILE)) 2>&1 | tee $(POWER_DIR)/edges.log \
	    | grep --line-buffered -E '^(power_edges|POWER EDGES|BENCH|running case)' || status=1; \
	    if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $(POWER_DIR)/edges.log \
	        || ! tail -n 1 $(POWER_DIR)/edges.log | grep -qx 'POWER EDGES PASS'; then \
	        tail -n 20 $(POWER_DIR)/edges.log; echo "power-edges: did not end on BENCH PASS and POWER EDGES PASS, see $(POWER_DIR)/edges.log"; exit 1; \
	    fi

power-banks:
	@$(power_level_check)
	@mkdir -p $(POWER_DIR)
	@echo "power-banks: bank enables of every search read of $(POWER_DESIGN_FILE) by $(SIM)"
	@status=0; $(call power_banks_sim,rtl) 2>&1 | tee $(POWER_DIR)/banks.log \
	    | grep --line-buffered -E '^(power_banks|POWER BANKS|BENCH|running case)' || status=1; \
	    if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $(POWER_DIR)/banks.log \
	        || ! tail -n 1 $(POWER_DIR)/banks.log | grep -qx 'POWER BANKS PASS'; then \
	        tail -n 20 $(POWER_DIR)/banks.log; echo "power-banks: did not end on BENCH PASS and POWER BANKS PASS, see $(POWER_DIR)/banks.log"; exit 1; \
	    fi

power-access:
	@$(power_level_check)
	@mkdir -p $(POWER_DIR)
	@echo "power-access: clock edges of every macro against its accesses on the workload of $(POWER_DESIGN_FILE) by $(SIM)"
	@status=0; $(call power_access_sim,rtl) 2>&1 | tee $(POWER_DIR)/access.log \
	    | grep --line-buffered -E '^(power_access|POWER ACCESS|BENCH|running case)' || status=1; \
	    if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $(POWER_DIR)/access.log \
	        || ! tail -n 1 $(POWER_DIR)/access.log | grep -qx 'POWER ACCESS PASS'; then \
	        tail -n 20 $(POWER_DIR)/access.log; echo "power-access: did not end on BENCH PASS and POWER ACCESS PASS, see $(POWER_DIR)/access.log"; exit 1; \
	    fi

# The bench's results are not checked with scan_en high, since every gated
# register group then loads at every edge. It must still end on its own
# BENCH line.
power-scan:
	@$(power_level_check)
	@mkdir -p $(POWER_DIR)
	@echo "power-scan: every clock gate and macro at every edge with scan_en high on the workload of $(POWER_DESIGN_FILE) by $(SIM)"
	@status=0; $(call power_scan_sim,rtl) 2>&1 | tee $(POWER_DIR)/scan.log \
	    | grep --line-buffered -E '^(power_scan|POWER SCAN|BENCH|running case)' || status=1; \
	    if [ $$status -ne 0 ] || ! grep -q '^BENCH \(PASS\|FAIL\)' $(POWER_DIR)/scan.log \
	        || ! tail -n 1 $(POWER_DIR)/scan.log | grep -qx 'POWER SCAN PASS'; then \
	        tail -n 20 $(POWER_DIR)/scan.log; echo "power-scan: the bench did not end or the run did not end on POWER SCAN PASS, see $(POWER_DIR)/scan.log"; exit 1; \
	    fi

# Every test of one level, and of both
power-tests: power-window power-edges power-banks power-access power-scan

power-tests-lp4:
	$(MAKE) power-tests POWER_DESIGN_FILE=designs/ibc_search_lp4.json

power-tests-levels:
	@for level in $(POWER_LEVELS); do \
	    echo "power-tests-levels: $$level"; \
	    $(MAKE) --no-print-directory power-tests POWER_DESIGN_FILE=$$level || exit 1; \
	done

# Bad cases
# $(1) is the run, $(2) the case, $(3) the line that a passing run ends on
# and $(4) the message of the fault that the case stands for.
power_expect_failure = log=$(POWER_CASES_DIR)/$(2).txt; \
  if $(1) > $$log 2>&1 && tail -n 1 $$log | grep -qx '$(3)'; then \
      tail -n 20 $$log; echo "power-tests-cases: $(2) passed"; exit 1; fi; \
  grep -q '$(4)' $$log || { tail -n 20 $$log; echo "power-tests-cases: $(2) failed otherwise, see $$log"; exit 1; }; \
  echo "power-tests-cases: $(2) failed as expected: $$(grep -m 1 '$(4)' $$log)"

# Copy the RTL and apply the case's patch to the copy
power_patched_rtl = rm -rf $(POWER_CASES_DIR)/$(1) && mkdir -p $(POWER_CASES_DIR)/$(1) && cp -r rtl $(POWER_CASES_DIR)/$(1)/ \
  && patch -s -p1 -d $(POWER_CASES_DIR)/$(1) -i $(CURDIR)/tests/cases/$(1).patch \
  || { echo "power-tests-cases: tests/cases/$(1).patch does not apply to rtl/"; exit 1; }

# Revision B clocks every macro at every edge, so all ten estimates miss.
# It is built at the level's lane count, and its bench must still pass, or
# the case proves nothing.
power-tests-cases:
	@$(power_level_check)
	@mkdir -p $(POWER_CASES_DIR)
	@$(call power_expect_failure,$(call power_edges_sim,$(POWER_REVB_DESIGN_FILE),$(filter +define+IBC_LANES=%,$(call power_defines,$(POWER_DESIGN_FILE)))),power_edges_revb,POWER EDGES PASS,POWER EDGES FAIL: 10 errors)
	@grep -qx 'BENCH PASS' $(POWER_CASES_DIR)/power_edges_revb.txt \
	    || { echo "power-tests-cases: the bench of $(POWER_REVB_DESIGN_FILE) did not pass, see $(POWER_CASES_DIR)/power_edges_revb.txt"; exit 1; }
	@$(call power_patched_rtl,power_window_no_third_quad)
	@$(call power_expect_failure,$(call power_window_sim,$(POWER_CASES_DIR)/power_window_no_third_quad/rtl),power_window_no_third_quad,POWER WINDOW PASS,macro clock took)
	@$(call power_patched_rtl,power_window_load_all)
	@$(call power_expect_failure,$(call power_window_sim,$(POWER_CASES_DIR)/power_window_load_all/rtl),power_window_load_all,POWER WINDOW PASS,changed without a read of the bank)
# The third-quad flag of a PV read stuck at 1 enables two banks too many on
# a PV read that starts on a quad boundary; the bench must still pass.
	@$(call power_patched_rtl,power_banks_pv_third_quad)
	@$(call power_expect_failure,$(call power_banks_sim,$(POWER_CASES_DIR)/power_banks_pv_third_quad/rtl),power_banks_pv_third_quad,POWER BANKS PASS,its rows need)
	@grep -qx 'BENCH PASS' $(POWER_CASES_DIR)/power_banks_pv_third_quad.txt \
	    || { echo "power-tests-cases: the bench did not pass with power_banks_pv_third_quad.patch, see $(POWER_CASES_DIR)/power_banks_pv_third_quad.txt"; exit 1; }
# Directed reads across the wraps, on a window whose row quad or column
# group stays at the last one instead of wrapping to the first
	@$(call power_patched_rtl,power_window_quad_wrap)
	@$(call power_expect_failure,$(call power_window_sim,$(POWER_CASES_DIR)/power_window_quad_wrap/rtl),power_window_quad_wrap,POWER WINDOW PASS,directed case .main read across the row quad wrap from quad 31)
	@$(call power_patched_rtl,power_window_group_wrap)
	@$(call power_expect_failure,$(call power_window_sim,$(POWER_CASES_DIR)/power_window_group_wrap/rtl),power_window_group_wrap,POWER WINDOW PASS,directed case .main read across the column group wrap. did not run clean)
# Gates that ignore their test enable, a bank's in the window test and the
# best-vector slots' beside the bench
	@$(call power_patched_rtl,power_window_scan_ignored)
	@$(call power_expect_failure,$(call power_window_sim,$(POWER_CASES_DIR)/power_window_scan_ignored/rtl),power_window_scan_ignored,POWER WINDOW PASS,macro clock took 0 edges at a core edge with scan_en high)
	@$(call power_patched_rtl,power_scan_slot_ignored)
	@$(call power_expect_failure,$(call power_scan_sim,$(POWER_CASES_DIR)/power_scan_slot_ignored/rtl),power_scan_slot_ignored,POWER SCAN PASS,g_slot.*took no edge at a core edge with scan_en high)
# The source buffer's and the hash table's gate enable stuck at 1. The extra
# edges come with the chip enable low and leave an unknown word on the macro
# output that no register takes, so the bench must still pass.
	@$(call power_patched_rtl,power_access_source_stuck)
	@$(call power_expect_failure,$(call power_access_sim,$(POWER_CASES_DIR)/power_access_source_stuck/rtl),power_access_source_stuck,POWER ACCESS PASS,source_buffer took 1 clock edges at a core edge without an access)
	@grep -qx 'BENCH PASS' $(POWER_CASES_DIR)/power_access_source_stuck.txt \
	    || { echo "power-tests-cases: the bench did not pass with power_access_source_stuck.patch, see $(POWER_CASES_DIR)/power_access_source_stuck.txt"; exit 1; }
	@$(call power_patched_rtl,power_access_hash_stuck)
	@$(call power_expect_failure,$(call power_access_sim,$(POWER_CASES_DIR)/power_access_hash_stuck/rtl),power_access_hash_stuck,POWER ACCESS PASS,hash_table took 1 clock edges at a core edge without an access)
	@grep -qx 'BENCH PASS' $(POWER_CASES_DIR)/power_access_hash_stuck.txt \
	    || { echo "power-tests-cases: the bench did not pass with power_access_hash_stuck.patch, see $(POWER_CASES_DIR)/power_access_hash_stuck.txt"; exit 1; }
