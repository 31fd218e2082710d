# Layout flow of ibc_search

LAYOUT_CONFIG ?= $(CURDIR)/flow/config.mk
# Files whose settings the stage keys read, in the order the flow reads them
LAYOUT_CONFIG_FILES ?= $(LAYOUT_CONFIG)
LAYOUT_WORK ?= $(CURDIR)/build/ibc_search/pnr
LAYOUT_RESULTS := $(LAYOUT_WORK)/results/asap7/ibc_search/base
LAYOUT_LOGS := $(LAYOUT_WORK)/logs/asap7/ibc_search/base
LAYOUT_REPORTS := $(LAYOUT_WORK)/reports/asap7/ibc_search/base
LAYOUT_KEYS := $(LAYOUT_WORK)/keys
LAYOUT_FINAL ?= $(CURDIR)/build/ibc_search/final
LAYOUT_NETLIST ?= $(CURDIR)/build/ibc_search/synth/ibc_search.v
LAYOUT_SDC ?= $(CURDIR)/flow/ibc_search.sdc
LAYOUT_PICTURE ?= $(CURDIR)/doc/ibc_search_layout.png
LAYOUT_RC ?= $(CURDIR)/flow/rc.tcl
LAYOUT_RCX ?=
# Files besides the settings that decide what the settings say
LAYOUT_EXTRA_INPUTS ?=

LAYOUT_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_CONFIG) WORK_HOME=$(LAYOUT_WORK) \
  OPENROAD_EXE=$(shell command -v $(PNR)) \
  SYNTH_NETLIST_FILES=$(LAYOUT_NETLIST) SDC_FILE=$(LAYOUT_SDC)

.PHONY: floorplan place cts grt route final picture paths path-classes layout-check layout-times

floorplan: $(LAYOUT_RESULTS)/2_floorplan.odb
place: $(LAYOUT_RESULTS)/3_place.odb
cts: $(LAYOUT_RESULTS)/4_cts.odb
grt: $(LAYOUT_RESULTS)/5_1_grt.odb
route: $(LAYOUT_RESULTS)/5_route.odb
final: $(LAYOUT_FINAL)/ibc_search.def $(LAYOUT_FINAL)/ibc_search.gds

# Stage keys
# A key is a checksum of all that a stage reads: the key of the stage
# before it, its own hooks and the text of config.mk up to the end of its
# section. The file changes only with that checksum, so a stage reruns
# only when the content of one of its inputs changed.
define stage_key
$(LAYOUT_KEYS)/$(1).key: $(if $(2),$(LAYOUT_KEYS)/$(2).key) FORCE
	@mkdir -p $$(@D)
	@{ $(if $(2),cat $(LAYOUT_KEYS)/$(2).key;) \
	  for file in $(LAYOUT_CONFIG_FILES); do awk '$$$$0 == "# $(3)" { exit } { print }' $$$$file; done; \
	  cat $(4) /dev/null; } | md5sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; \
	  else mv $$@.new $$@; echo "layout: inputs of $(1) changed"; fi
endef

$(LAYOUT_KEYS)/synth.key: $(LAYOUT_NETLIST)
$(eval $(call stage_key,synth,,Floorplan,$(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_RC) $(LAYOUT_EXTRA_INPUTS)))
$(eval $(call stage_key,floorplan,synth,Placement,flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl flow/fastroute.tcl))
$(eval $(call stage_key,place,floorplan,Clock tree,flow/scan_stitch.tcl flow/port_registers.tcl flow/spares.tcl \
  flow/release_held.tcl flow/pin_places.tcl flow/compact_pins.tcl))
$(eval $(call stage_key,cts,place,Routing,flow/cts.tcl flow/vt_plan.tcl flow/path_class.tcl))
$(eval $(call stage_key,grt,cts,Detailed routing,))
$(eval $(call stage_key,route,grt,Finishing,flow/route.tcl flow/vt_plan.tcl flow/path_class.tcl))
$(eval $(call stage_key,final,route,,$(LAYOUT_RCX)))

.PHONY: FORCE
FORCE:

# Stages
$(LAYOUT_RESULTS)/1_synth.odb: $(LAYOUT_KEYS)/synth.key
	@echo "layout: reading $(LAYOUT_NETLIST)"
	mkdir -p $(LAYOUT_RESULTS)
	cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_MAKE) do-1_synth

$(LAYOUT_RESULTS)/2_floorplan.odb: $(LAYOUT_RESULTS)/1_synth.odb $(LAYOUT_KEYS)/floorplan.key
	@echo "layout: floorplan, macros, pins, scan flip-flops, taps and power grid"
	$(LAYOUT_MAKE) do-floorplan

$(LAYOUT_RESULTS)/3_place.odb: $(LAYOUT_RESULTS)/2_floorplan.odb $(LAYOUT_KEYS)/place.key
	@echo "layout: placement and scan stitching"
	$(LAYOUT_MAKE) do-place

$(LAYOUT_RESULTS)/4_cts.odb: $(LAYOUT_RESULTS)/3_place.odb $(LAYOUT_KEYS)/cts.key
	@echo "layout: clock tree and timing repair"
	$(LAYOUT_MAKE) do-cts

$(LAYOUT_RESULTS)/5_1_grt.odb: $(LAYOUT_RESULTS)/4_cts.odb $(LAYOUT_KEYS)/grt.key
	@echo "layout: global routing"
	$(LAYOUT_MAKE) do-5_1_grt

$(LAYOUT_RESULTS)/5_route.odb: $(LAYOUT_RESULTS)/5_1_grt.odb $(LAYOUT_KEYS)/route.key
	@echo "layout: detailed routing and filler cells"
	$(LAYOUT_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(LAYOUT_RESULTS)/6_final.def: $(LAYOUT_RESULTS)/5_route.odb $(LAYOUT_KEYS)/final.key
	@echo "layout: final database, DEF, netlist and GDS"
	$(LAYOUT_MAKE) do-finish do-gds

$(LAYOUT_FINAL)/ibc_search.def: $(LAYOUT_RESULTS)/6_final.def
	mkdir -p $(LAYOUT_FINAL)
	cp $(LAYOUT_RESULTS)/6_final.def $@

$(LAYOUT_FINAL)/ibc_search.gds: $(LAYOUT_RESULTS)/6_final.def
	mkdir -p $(LAYOUT_FINAL)
	cp $(LAYOUT_RESULTS)/6_final.gds $@

# Picture of the most advanced stage
picture:
	@for stage in 6_final 5_route 4_cts 3_place 2_floorplan; do \
	  if [ -f $(LAYOUT_RESULTS)/$$stage.odb ]; then break; fi; done; \
	echo "layout: picture of $$stage"; \
	rm -f $(LAYOUT_RESULTS)/$$stage.odb.def; \
	$(LAYOUT_MAKE) $$stage.odb.def && \
	LAYOUT_DEF=$(LAYOUT_RESULTS)/$$stage.odb.def LAYOUT_PICTURE=$(LAYOUT_PICTURE) \
	  $${PYTHON_EXE:-python3} $(CURDIR)/flow/picture.py > $(LAYOUT_WORK)/picture.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_WORK)/picture.log; echo "layout: picture failed, see $(LAYOUT_WORK)/picture.log"; exit 1; }; \
	grep '^picture:' $(LAYOUT_WORK)/picture.log

# Worst setup paths at the slow corner of a stage
PATHS_STAGE ?= 3_place
paths:
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/paths.tcl RUN_LOG_NAME_STEM=$(PATHS_STAGE)_paths \
	  PATHS_STAGE=$(PATHS_STAGE)

# Worst setup path of each class of the read path at the slow corner, and
# the worst hold paths at the fast corner
path-classes:
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/path_classes.tcl RUN_LOG_NAME_STEM=$(PATHS_STAGE)_classes \
	  PATHS_STAGE=$(PATHS_STAGE)
	@grep '^path_classes:' $(LAYOUT_LOGS)/$(PATHS_STAGE)_classes.log

# Floorplan and scan check on the placed design
layout-check: $(LAYOUT_RESULTS)/3_place.odb
	LAYOUT_ODB=$< LAYOUT_CONFIG=$(LAYOUT_CONFIG) LAYOUT_CONFIG_FILES="$(LAYOUT_CONFIG_FILES)" \
	  $(PNR) -no_init -exit $(CURDIR)/scripts/check_floorplan.tcl

# Runtime of each step
layout-times:
	@grep -H "Elapsed time" $(LAYOUT_LOGS)/*.log | sed 's|.*/||'
