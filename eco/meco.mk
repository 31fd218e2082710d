# Metal-only ECO of a revision on a base's spare cells

# A level of the ECO builds in $(BUILD), named after its base with _meco
# appended, and takes the base's synthesized netlist, routed database and
# settings. SYNTH_NETLIST is the revision's netlist, synthesized with the
# base's settings.
MECO_BASE ?= $(patsubst %_meco,%,$(BUILD))
MECO_BASE_RESULTS ?= $(MECO_BASE)/pnr/results/asap7/$(TOP)/base
MECO_BASE_NETLIST ?= $(MECO_BASE)/synth/$(TOP).v
MECO_DIR ?= $(BUILD)/meco
MECO_LIBERTY ?= $(ECO_LIBERTY) $(foreach macro,fakeram7_256x256 fakeram7_2048x39,$(ECO_KIT)/lib/NLDM/$(macro).lib)

# Revision B clamps group_budget, which changes the low bits of the
# active budget and nothing else (Specification of ibc_search, section
# Revisions).
MECO_MAX_REGISTERS ?= 7
MECO_EXPECT ?= u_ring\.active_q\[\d+\]
MECO_HOLD ?= scan_en=0
# The revision's netlist ties the scan outputs low, and the layout drives
# them from the chains.
MECO_IGNORE ?= port:scan_out\[\d+\]

MECO_OUT := $(abspath $(BUILD))
MECO_WORK := $(MECO_OUT)/pnr
MECO_RESULTS := $(MECO_WORK)/results/asap7/$(TOP)/meco
MECO_PATCH_ARGS = --out $(MECO_DIR) --lib $(MECO_LIBERTY) --hold $(MECO_HOLD)

MECO_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_CONFIG) WORK_HOME=$(MECO_WORK) FLOW_VARIANT=meco NUM_CORES=4 \
  OPENROAD_EXE=$(shell command -v $(PNR)) \
  SYNTH_NETLIST_FILES=$(LAYOUT_NETLIST) SDC_FILE=$(LAYOUT_SDC)

.PHONY: meco meco-patch meco-check meco-check-cases

meco: $(MECO_OUT)/$(TOP).def $(MECO_OUT)/$(TOP).gds $(MECO_OUT)/$(TOP).v $(MECO_DIR)/check.log

meco-patch: $(MECO_DIR)/patch.tsv

meco-check: $(MECO_DIR)/check.log

# Changed registers and the revision's cones, cut at the base's nets
$(MECO_DIR)/cone.json $(MECO_DIR)/patch_logic.blif $(MECO_DIR)/spare_masters.txt &: scripts/meco_patch.py \
    $(MECO_BASE_NETLIST) $(SYNTH_NETLIST) $(MECO_DIR)/base_routed.v $(MECO_DIR)/base_routed.def
	@mkdir -p $(MECO_DIR)
	@echo "meco: changed registers of $(SYNTH_NETLIST) against $(MECO_BASE_NETLIST)"
	@python3 -B scripts/meco_patch.py extract $(MECO_PATCH_ARGS) --max-registers $(MECO_MAX_REGISTERS) \
	    --expect '$(MECO_EXPECT)' --base $(MECO_BASE_NETLIST) --revision $(SYNTH_NETLIST) \
	    --routed $(MECO_DIR)/base_routed.v --def $(MECO_DIR)/base_routed.def 2>&1 | tee $(MECO_DIR)/extract.log

# Patch mapped on the spare masters, and proved on the base's nets
$(MECO_DIR)/patch_mapped.v: $(MECO_DIR)/cone.json $(MECO_DIR)/patch_logic.blif $(MECO_DIR)/spare_masters.txt
	@echo "meco: patch mapped on the spare masters"
	@python3 -B scripts/meco_patch.py map $(MECO_PATCH_ARGS) 2>&1 | tee $(MECO_DIR)/map.log

$(MECO_DIR)/patch.tsv: $(MECO_DIR)/patch_mapped.v
	@echo "meco: proof of the mapped patch"
	@python3 -B scripts/meco_patch.py prove $(MECO_PATCH_ARGS) --mapped $< --revision $(SYNTH_NETLIST) \
	    --routed $(MECO_DIR)/base_routed.v 2>&1 | tee $(MECO_DIR)/prove.log

# Spares wired and the touched nets routed on the base's database
$(MECO_RESULTS)/5_route.odb: $(MECO_BASE_RESULTS)/6_final.odb $(MECO_BASE_RESULTS)/6_final.sdc \
    $(MECO_DIR)/patch.tsv eco/meco.tcl
	@echo "meco: $(MECO_BASE_RESULTS)/6_final.odb into $(BUILD)"
	@mkdir -p $(MECO_RESULTS)
	rm -f $@
	$(MECO_MAKE) run RUN_SCRIPT=$(CURDIR)/eco/meco.tcl RUN_LOG_NAME_STEM=5_meco \
	    MECO_BASE_ODB=$(abspath $(MECO_BASE_RESULTS))/6_final.odb \
	    MECO_BASE_SDC=$(abspath $(MECO_BASE_RESULTS))/6_final.sdc \
	    MECO_PATCH=$(abspath $(MECO_DIR))/patch.tsv MECO_FIGURES=$(abspath $(MECO_DIR))/meco_figures.tsv
	@test -s $@

# Final database, DEF, netlist and GDS by the flow's own finishing steps
$(MECO_RESULTS)/6_final.def: $(MECO_RESULTS)/5_route.odb
	@echo "meco: final database, DEF, netlist and GDS"
	$(MECO_MAKE) do-finish do-gds

$(MECO_OUT)/$(TOP).def: $(MECO_RESULTS)/6_final.def
	cp $< $@

$(MECO_OUT)/$(TOP).gds: $(MECO_RESULTS)/6_final.def
	cp $(MECO_RESULTS)/6_final.gds $@

$(MECO_OUT)/$(TOP).v: $(MECO_RESULTS)/6_final.def
	cp $(MECO_RESULTS)/6_final.v $@

# Every endpoint of the patched netlist proved equal to the revision's
$(MECO_DIR)/check.log: $(MECO_OUT)/$(TOP).v $(SYNTH_NETLIST) scripts/meco_patch.py
	@echo "meco: proof of $(MECO_OUT)/$(TOP).v against $(SYNTH_NETLIST)"
	@python3 -B scripts/meco_patch.py check $(MECO_PATCH_ARGS) --revision $(SYNTH_NETLIST) \
	    --netlist $(MECO_OUT)/$(TOP).v --ignore '$(MECO_IGNORE)' 2>&1 | tee $@.new
	mv $@.new $@

# Each step of the patch must fail on its bad case, with the fault it is
# meant to find. The cases are a two-register design whose revision
# changes one register.
MECO_CASES := tests/cases
MECO_CASES_DIR := build/checks_cases/meco
MECO_CASE_ARGS = --lib $(MECO_LIBERTY) --hold scan_en=0 --base $(MECO_CASES)/meco_base.v \
  --revision $(MECO_CASES)/meco_revision.v --routed $(MECO_CASES)/meco_routed.v

meco-check-cases:
	@mkdir -p $(MECO_CASES_DIR)
	@$(call expect_failure,python3 -B scripts/meco_patch.py extract --out $(MECO_CASES_DIR)/registers $(MECO_CASE_ARGS) --max-registers 0,meco_registers,more than 0)
	@$(call expect_failure,python3 -B scripts/meco_patch.py extract --out $(MECO_CASES_DIR)/outside $(MECO_CASE_ARGS) --max-registers 1 --expect 'r0',meco_outside,registers changed outside r0)
	@$(call expect_failure,python3 -B scripts/meco_patch.py extract --out $(MECO_CASES_DIR)/spares $(MECO_CASE_ARGS) --max-registers 1 --spare-pattern none_,meco_no_spares,holds no spare gate)
	@python3 -B scripts/meco_patch.py extract --out $(MECO_CASES_DIR)/patch $(MECO_CASE_ARGS) --max-registers 1 > $(MECO_CASES_DIR)/extract.txt 2>&1 \
	    || { cat $(MECO_CASES_DIR)/extract.txt; exit 1; }
	@$(call expect_failure,python3 -B scripts/meco_patch.py map --out $(MECO_CASES_DIR)/patch --lib $(MECO_LIBERTY) --masters INVx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R,meco_spares_out,the spares run out)
	@$(call expect_failure,python3 -B scripts/meco_patch.py prove --out $(MECO_CASES_DIR)/patch --lib $(MECO_LIBERTY) --hold scan_en=0 --mapped $(MECO_CASES)/meco_mapped_bad.v --revision $(MECO_CASES)/meco_revision.v --routed $(MECO_CASES)/meco_routed.v,meco_bad_patch,the mapped patch differs from the revision at r1)
	@$(call expect_failure,python3 -B scripts/meco_patch.py check --out $(MECO_CASES_DIR)/check --lib $(MECO_LIBERTY) --hold scan_en=0 --revision $(MECO_CASES)/meco_revision.v --netlist $(MECO_CASES)/meco_routed.v,meco_unpatched,endpoints differ from the revision: reg:r1)

# Worst setup path of each class and worst hold paths of the patched
# database, on its own extraction
.PHONY: meco-path-classes
meco-path-classes:
	$(MECO_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/path_classes.tcl RUN_LOG_NAME_STEM=6_final_classes \
	    PATHS_STAGE=6_final
	@grep '^path_classes:' $(MECO_WORK)/logs/asap7/$(TOP)/meco/6_final_classes.log
