# Kit-update ECO of ibc_search

ECO_BASE ?= build/ibc_search/pnr/results/asap7/ibc_search/base
ECO_START ?= 6_final
ECO_BASE_NETLIST ?= $(ECO_BASE)/6_final.v
ECO_DIR ?= build/ibc_search_eco
ECO_KIT ?= $(FLOW_HOME)/platforms/asap7
ECO_VTS ?= LVT RVT SLVT
ECO_LIBERTY ?= $(foreach vt,$(ECO_VTS),$(wildcard $(ECO_KIT)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_*.lib*))
ECO_TECH_LEF ?= $(ECO_KIT)/lef/asap7_tech_1x_201209.lef
ECO_CAP_SCALE ?= M1-M5=1.08 M6-M7=1.05

ECO_OUT := $(abspath $(ECO_DIR))
ECO_WORK := $(ECO_OUT)/pnr
ECO_RESULTS := $(ECO_WORK)/results/asap7/ibc_search/eco
ECO_DERIVED := $(ECO_OUT)/banned_cells.txt $(ECO_OUT)/replacements.tsv $(ECO_OUT)/rc.tcl $(ECO_OUT)/rcx_patterns.rules

ECO_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_CONFIG) WORK_HOME=$(ECO_WORK) FLOW_VARIANT=eco NUM_CORES=4 \
  OPENROAD_EXE=$(shell command -v $(PNR)) \
  SYNTH_NETLIST_FILES=$(LAYOUT_NETLIST) SDC_FILE=$(LAYOUT_SDC) \
  LAYER_PARASITICS_FILE=$(ECO_OUT)/rc.tcl RCX_RULES=$(ECO_OUT)/rcx_patterns.rules

.PHONY: eco eco-derived eco-check

eco: $(ECO_OUT)/ibc_search.def $(ECO_OUT)/ibc_search.gds $(ECO_OUT)/ibc_search.v $(ECO_OUT)/proof.log

eco-derived: $(ECO_DERIVED)

# Banned cells and their replacements, from the kit's Liberty
$(ECO_OUT)/banned_cells.txt $(ECO_OUT)/replacements.tsv &: eco/banned_cells.py $(ECO_LIBERTY)
	@mkdir -p $(ECO_OUT)
	python3 eco/banned_cells.py --out $(ECO_OUT) $(ECO_LIBERTY)

# Scaled wire capacitance, for the layout and for extraction
$(ECO_OUT)/rc.tcl $(ECO_OUT)/rcx_patterns.rules &: eco/scale_rc.py flow/rc.tcl $(ECO_KIT)/setRC.tcl $(ECO_KIT)/rcx_patterns.rules
	@mkdir -p $(ECO_OUT)
	python3 eco/scale_rc.py --lef $(ECO_TECH_LEF) $(foreach scale,$(ECO_CAP_SCALE),--scale $(scale)) \
	    --rules $(ECO_KIT)/rcx_patterns.rules --rules-out $(ECO_OUT)/rcx_patterns.rules \
	    --layer-rc flow/rc.tcl --kit-rc $(ECO_KIT)/setRC.tcl --layer-rc-out $(ECO_OUT)/rc.tcl

# Replacement, repair and incremental route on the baseline database
$(ECO_RESULTS)/5_route.odb: $(ECO_BASE)/$(ECO_START).odb $(ECO_BASE)/$(ECO_START).sdc eco/eco.tcl $(ECO_DERIVED)
	@echo "eco: $(ECO_BASE)/$(ECO_START).odb into $(ECO_DIR)"
	@mkdir -p $(ECO_RESULTS)
	$(ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=5_eco \
	    ECO_BASE=$(abspath $(ECO_BASE)) ECO_START=$(ECO_START) \
	    ECO_BANNED=$(ECO_OUT)/banned_cells.txt ECO_REPLACEMENTS=$(ECO_OUT)/replacements.tsv \
	    ECO_FIGURES=$(ECO_OUT)/eco_figures.tsv
	@test -s $@

# Final database, DEF, netlist and GDS by the flow's own finishing steps
$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/5_route.odb
	@echo "eco: final database, DEF, netlist and GDS"
	$(ECO_MAKE) do-finish do-gds

$(ECO_OUT)/ibc_search.def: $(ECO_RESULTS)/6_final.def
	cp $< $@

$(ECO_OUT)/ibc_search.gds: $(ECO_RESULTS)/6_final.def
	cp $(ECO_RESULTS)/6_final.gds $@

$(ECO_OUT)/ibc_search.v: $(ECO_RESULTS)/6_final.def
	cp $(ECO_RESULTS)/6_final.v $@

# Every replaced cell proved against the baseline netlist
$(ECO_OUT)/proof.log: $(ECO_OUT)/ibc_search.v $(ECO_BASE_NETLIST) $(ECO_OUT)/replacements.tsv eco/prove_replacements.py
	python3 -B eco/prove_replacements.py --base $(ECO_BASE_NETLIST) --eco $(ECO_OUT)/ibc_search.v \
	    --replacements $(ECO_OUT)/replacements.tsv $(ECO_LIBERTY) | tee $@.new
	mv $@.new $@

# No banned cell in the final netlist, or in the one named
ECO_CHECK_NETLIST ?= $(ECO_OUT)/ibc_search.v
eco-check: $(ECO_CHECK_NETLIST) $(ECO_OUT)/banned_cells.txt
	python3 scripts/check_banned.py $(ECO_CHECK_NETLIST) $(ECO_OUT)/banned_cells.txt
