# Hand-off views of ibc_search

VIEWS_TOP := ibc_search
VIEWS_SOURCE ?= build/ibc_search/pnr/results/asap7/ibc_search/base
VIEWS_DIR ?= build/views/ibc_search
VIEWS_ECO_SOURCE ?= build/ibc_search_eco
VIEWS_ECO_DIR ?= build/views/ibc_search_eco
VIEWS_RULES ?=
VIEWS_ECO_RULES ?= $(VIEWS_ECO_SOURCE)/rcx_patterns.rules
VIEWS_COMPACT_SOURCE ?= build/ibc_search_compact/pnr/results/asap7/ibc_search/base
VIEWS_COMPACT_DIR ?= build/views/ibc_search_compact
VIEWS_COMPACT_RULES ?= build/ibc_search_compact/rcx_patterns.rules
VIEWS_FAST_SOURCE ?= build/ibc_search_fast/pnr/results/asap7/ibc_search/base
VIEWS_FAST_DIR ?= build/views/ibc_search_fast
VIEWS_FAST_RULES ?= build/ibc_search_fast/rcx_patterns.rules
VIEWS_COMPACT_MECO_SOURCE ?= build/ibc_search_compact_meco/pnr/results/asap7/ibc_search/meco
VIEWS_COMPACT_MECO_DIR ?= build/views/ibc_search_compact_meco
VIEWS_COMPACT_MECO_RULES ?= build/ibc_search_compact_meco/rcx_patterns.rules
VIEWS_FAST_MECO_SOURCE ?= build/ibc_search_fast_meco/pnr/results/asap7/ibc_search/meco
VIEWS_FAST_MECO_DIR ?= build/views/ibc_search_fast_meco
VIEWS_FAST_MECO_RULES ?= build/ibc_search_fast_meco/rcx_patterns.rules
VIEWS_LP_SOURCE ?= build/ibc_search_lp/pnr/results/asap7/ibc_search/base
VIEWS_LP_DIR ?= build/views/ibc_search_lp
VIEWS_LP_RULES ?= build/ibc_search_lp/rcx_patterns.rules
VIEWS_LP4_SOURCE ?= build/ibc_search_lp4/pnr/results/asap7/ibc_search/base
VIEWS_LP4_DIR ?= build/views/ibc_search_lp4
VIEWS_LP4_RULES ?= build/ibc_search_lp4/rcx_patterns.rules
VIEWS_KIT_LIST ?= build/views/kit.txt
VIEWS_CONFIG ?= $(CURDIR)/flow/config.mk
VIEWS_SDC ?= flow/ibc_search.sdc
VIEWS_THREADS ?= 4
VIEWS_CORNERS := slow typical fast
VIEWS_MODES := func shift

# The timing models are written in the main mode.
VIEWS_MODEL_MODE := func

VIEWS_PNR = $(PNR) -no_init -exit -threads $(VIEWS_THREADS)

# Files of a views folder
views_files = $(addprefix $(1)/$(VIEWS_TOP),.gds .lef .v $(VIEWS_CORNERS:%=_%.lib) \
  $(VIEWS_CORNERS:%=_%.spef) $(VIEWS_MODES:%=_%.sdc))

# Final layout and GDS of a source folder, the first name found
views_layout = $(firstword $(wildcard $(addprefix $(1)/,6_final.odb $(VIEWS_TOP).odb 6_final.def \
  $(VIEWS_TOP).def)) $(1)/6_final.odb)
views_gds = $(firstword $(wildcard $(addprefix $(1)/,6_final.gds $(VIEWS_TOP).gds)) $(1)/6_final.gds)

.PHONY: views views-eco views-compact views-fast views-compact-meco views-fast-meco views-lp views-lp4 views-check floorplan-picture

views: $(call views_files,$(VIEWS_DIR))
	tclsh flow/views_check.tcl $(VIEWS_DIR)

views-eco: $(call views_files,$(VIEWS_ECO_DIR))
	tclsh flow/views_check.tcl $(VIEWS_ECO_DIR)

views-compact: $(call views_files,$(VIEWS_COMPACT_DIR)) $(VIEWS_COMPACT_DIR)/$(VIEWS_TOP)_spares.csv
	tclsh flow/views_check.tcl $(VIEWS_COMPACT_DIR)

views-fast: $(call views_files,$(VIEWS_FAST_DIR)) $(VIEWS_FAST_DIR)/$(VIEWS_TOP)_spares.csv
	VIEWS_CORE_PERIOD_PS=$(FAST_PERIOD_PS) tclsh flow/views_check.tcl $(VIEWS_FAST_DIR)

views-compact-meco: $(call views_files,$(VIEWS_COMPACT_MECO_DIR)) $(VIEWS_COMPACT_MECO_DIR)/$(VIEWS_TOP)_spares.csv
	tclsh flow/views_check.tcl $(VIEWS_COMPACT_MECO_DIR)

views-fast-meco: $(call views_files,$(VIEWS_FAST_MECO_DIR)) $(VIEWS_FAST_MECO_DIR)/$(VIEWS_TOP)_spares.csv
	VIEWS_CORE_PERIOD_PS=$(FAST_PERIOD_PS) tclsh flow/views_check.tcl $(VIEWS_FAST_MECO_DIR)

views-lp: $(call views_files,$(VIEWS_LP_DIR)) $(VIEWS_LP_DIR)/$(VIEWS_TOP)_spares.csv
	tclsh flow/views_check.tcl $(VIEWS_LP_DIR)

views-lp4: $(call views_files,$(VIEWS_LP4_DIR)) $(VIEWS_LP4_DIR)/$(VIEWS_TOP)_spares.csv
	tclsh flow/views_check.tcl $(VIEWS_LP4_DIR)

# Spare map of a database that carries spare cells. After a metal-only
# change the map still lists the spares that the patch took, since they
# keep their names.
$(VIEWS_COMPACT_MECO_DIR)/$(VIEWS_TOP)_spares.csv: build/ibc_search_compact_meco/$(VIEWS_TOP).def scripts/spare_map.py
	@mkdir -p $(@D)
	python3 scripts/spare_map.py $< $@

$(VIEWS_FAST_MECO_DIR)/$(VIEWS_TOP)_spares.csv: build/ibc_search_fast_meco/$(VIEWS_TOP).def scripts/spare_map.py
	@mkdir -p $(@D)
	python3 scripts/spare_map.py $< $@

# Spare maps of the bases
$(VIEWS_COMPACT_DIR)/$(VIEWS_TOP)_spares.csv: build/ibc_search_compact/final/$(VIEWS_TOP).def scripts/spare_map.py
	@mkdir -p $(@D)
	python3 scripts/spare_map.py $< $@

$(VIEWS_FAST_DIR)/$(VIEWS_TOP)_spares.csv: build/ibc_search_fast/final/$(VIEWS_TOP).def scripts/spare_map.py
	@mkdir -p $(@D)
	python3 scripts/spare_map.py $< $@

$(VIEWS_LP_DIR)/$(VIEWS_TOP)_spares.csv: build/ibc_search_lp/final/$(VIEWS_TOP).def scripts/spare_map.py
	@mkdir -p $(@D)
	python3 scripts/spare_map.py $< $@

$(VIEWS_LP4_DIR)/$(VIEWS_TOP)_spares.csv: build/ibc_search_lp4/final/$(VIEWS_TOP).def scripts/spare_map.py
	@mkdir -p $(@D)
	python3 scripts/spare_map.py $< $@

VIEWS_CHECK_DIR ?= $(VIEWS_DIR)
views-check:
	tclsh flow/views_check.tcl $(VIEWS_CHECK_DIR)

# Kit files of each corner
# The platform's makefile names them. The SRAMs have one Liberty view,
# which every corner reads.
VIEWS_KIT_NAMES := SLOW_LIB_FILES TC_NLDM_LIB_FILES ADDITIONAL_LIBS FAST_LIB_FILES \
  TECH_LEF SC_LEF ADDITIONAL_LEFS RCX_RULES

$(VIEWS_KIT_LIST): $(VIEWS_CONFIG)
	@echo "views: kit files of the corners from $(VIEWS_CONFIG)"
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(VIEWS_CONFIG) \
	  $(VIEWS_KIT_NAMES:%=print-%) > $@.names
	awk -F ': ' '{ value[$$1] = $$2 } END { \
	  print "slow: " value["SLOW_LIB_FILES"]; \
	  print "typical: " value["TC_NLDM_LIB_FILES"] " " value["ADDITIONAL_LIBS"]; \
	  print "fast: " value["FAST_LIB_FILES"]; \
	  print "lefs: " value["TECH_LEF"] " " value["SC_LEF"] " " value["ADDITIONAL_LEFS"]; \
	  print "rules: " value["RCX_RULES"] }' $@.names > $@.new
	@for key in slow typical fast lefs rules; do \
	    files=$$(sed -n "s/^$$key: //p" $@.new); \
	    test -n "$$files" || { echo "views: no $$key files from $(VIEWS_CONFIG)"; exit 1; }; \
	    for file in $$files; do test -s $$file || { echo "views: $$key file $$file is missing"; exit 1; }; done; \
	    echo "views: $$key, $$(echo $$files | wc -w) files"; \
	done
	@rm $@.names
	mv $@.new $@

# Views of one layout
# $(1) is the source folder, $(2) the views folder, $(3) the extraction
# rules, the kit's if empty, and $(4) the functional core period in ps,
# 1000 if empty. A missing input stops the first step that needs it.
define views_rules
# Copy the GDS
$(2)/$(VIEWS_TOP).gds: $(wildcard $(call views_gds,$(1)))
	@test -s $(call views_gds,$(1)) || { echo "views: $(call views_gds,$(1)) is missing or empty"; exit 1; }
	@echo "views: GDS from $(call views_gds,$(1))"
	@mkdir -p $$(@D)
	cp $(call views_gds,$(1)) $$@
	@test -s $$@ || { echo "views: $$@ is empty"; exit 1; }

# Drop the driving cells for the timing models, since write_timing_model
# would count the clock port's driving cell into every arc
$(2)/work/model.sdc: $(VIEWS_SDC)
	@echo "views: constraints for the timing models, without driving cells"
	@mkdir -p $$(@D)
	awk '/^[ \t]*set_driving_cell/ { skip = 1 } skip { skip = /\\$$$$/; next } { print }' $$< > $$@
	@test -s $$@ || { echo "views: $$@ is empty"; exit 1; }
	@! grep -n set_driving_cell $$@ || { echo "views: $$@ still sets a driving cell"; exit 1; }

# Write the abstract and the netlist
$(2)/$(VIEWS_TOP).lef $(2)/$(VIEWS_TOP).v &: $(wildcard $(call views_layout,$(1))) $(VIEWS_KIT_LIST) \
    flow/views_layout.tcl flow/views_read.tcl
	@test -s $(call views_layout,$(1)) || { echo "views: $(call views_layout,$(1)) is missing or empty"; exit 1; }
	@echo "views: abstract and netlist from $(call views_layout,$(1))"
	@mkdir -p $(2)/logs
	VIEWS_LAYOUT=$(call views_layout,$(1)) VIEWS_LEFS="$$$$(sed -n 's/^lefs: //p' $(VIEWS_KIT_LIST))" \
	  VIEWS_LEF=$(2)/$(VIEWS_TOP).lef VIEWS_NETLIST=$(2)/$(VIEWS_TOP).v \
	  $$(VIEWS_PNR) flow/views_layout.tcl > $(2)/logs/layout.log 2>&1 \
	  || { tail -n 20 $(2)/logs/layout.log; echo "views: abstract and netlist failed, see $(2)/logs/layout.log"; exit 1; }
	@for file in $(2)/$(VIEWS_TOP).lef $(2)/$(VIEWS_TOP).v; do \
	    test -s $$$$file || { echo "views: $$$$file is empty"; exit 1; }; done

# Write each corner's model in a session of its own. With the slow corner
# loaded beside it, the fast model took the slow corner's minimum period.
$(2)/$(VIEWS_TOP)_%.lib $(2)/$(VIEWS_TOP)_%.spef: $(wildcard $(call views_layout,$(1)) $(3)) $(VIEWS_KIT_LIST) \
    $(2)/work/model.sdc flow/views_corner.tcl flow/views_read.tcl
	@test -s $(call views_layout,$(1)) || { echo "views: $(call views_layout,$(1)) is missing or empty"; exit 1; }
	@test -z "$(3)" -o -s "$(3)" || { echo "views: extraction rules $(3) are missing or empty"; exit 1; }
	@echo "views: $$* corner, timing model and SPEF from $(call views_layout,$(1)), \
	  rules $(or $(3),$$$$(sed -n 's/^rules: //p' $(VIEWS_KIT_LIST)))"
	@mkdir -p $(2)/logs
	VIEWS_CORNER=$$* VIEWS_LIBS="$$$$(sed -n 's/^$$*: //p' $(VIEWS_KIT_LIST))" \
	  VIEWS_LAYOUT=$(call views_layout,$(1)) VIEWS_LEFS="$$$$(sed -n 's/^lefs: //p' $(VIEWS_KIT_LIST))" \
	  VIEWS_RULES=$(or $(3),$$$$(sed -n 's/^rules: //p' $(VIEWS_KIT_LIST))) VIEWS_SDC=$(2)/work/model.sdc \
	  VIEWS_SPEF=$(2)/$(VIEWS_TOP)_$$*.spef VIEWS_LIBERTY=$(2)/$(VIEWS_TOP)_$$*.lib \
	  IBC_MODE=$(VIEWS_MODEL_MODE) SIGNOFF_MODE= IBC_CORE_PERIOD_PS=$(or $(4),1000) \
	  $$(VIEWS_PNR) flow/views_corner.tcl > $(2)/logs/$$*.log 2>&1 \
	  || { tail -n 20 $(2)/logs/$$*.log; echo "views: $$* corner failed, see $(2)/logs/$$*.log"; exit 1; }
	@grep '^worst slack' $(2)/logs/$$*.log | sed 's/^/views: $$* /'
	@for file in $(2)/$(VIEWS_TOP)_$$*.lib $(2)/$(VIEWS_TOP)_$$*.spef; do \
	    test -s $$$$file || { echo "views: $$$$file is empty"; exit 1; }; done

# Write each mode's constraints at the slow corner
$(2)/$(VIEWS_TOP)_%.sdc: $(wildcard $(call views_layout,$(1))) $(VIEWS_KIT_LIST) $(VIEWS_SDC) \
    $(2)/$(VIEWS_TOP)_slow.spef flow/views_sdc.tcl flow/views_read.tcl
	@test -s $(call views_layout,$(1)) || { echo "views: $(call views_layout,$(1)) is missing or empty"; exit 1; }
	@echo "views: constraints of mode $$*"
	@mkdir -p $(2)/logs
	VIEWS_LIBS="$$$$(sed -n 's/^slow: //p' $(VIEWS_KIT_LIST))" \
	  VIEWS_LAYOUT=$(call views_layout,$(1)) VIEWS_LEFS="$$$$(sed -n 's/^lefs: //p' $(VIEWS_KIT_LIST))" \
	  VIEWS_SPEF=$(2)/$(VIEWS_TOP)_slow.spef VIEWS_SDC=$(VIEWS_SDC) VIEWS_MODE_SDC=$$@ \
	  IBC_MODE=$$* SIGNOFF_MODE= IBC_CORE_PERIOD_PS=$(or $(4),1000) \
	  $$(VIEWS_PNR) flow/views_sdc.tcl > $(2)/logs/$$*.log 2>&1 \
	  || { tail -n 20 $(2)/logs/$$*.log; echo "views: mode $$* failed, see $(2)/logs/$$*.log"; exit 1; }
	@test -s $$@ || { echo "views: $$@ is empty"; exit 1; }
endef

$(eval $(call views_rules,$(VIEWS_SOURCE),$(VIEWS_DIR),$(VIEWS_RULES)))

# The kit update of the ECO scales the wire capacitance, and make eco
# writes the scaled extraction rules beside its DEF and GDS.
$(eval $(call views_rules,$(VIEWS_ECO_SOURCE),$(VIEWS_ECO_DIR),$(VIEWS_ECO_RULES)))

# The compact derivative is laid out on the updated kit from the start.
$(eval $(call views_rules,$(VIEWS_COMPACT_SOURCE),$(VIEWS_COMPACT_DIR),$(VIEWS_COMPACT_RULES)))

# The 1.2 GHz grade keeps the compact's outline and extraction rules.
$(eval $(call views_rules,$(VIEWS_FAST_SOURCE),$(VIEWS_FAST_DIR),$(VIEWS_FAST_RULES),$(FAST_PERIOD_PS)))

# The revision B levels are views of their patched databases.
$(eval $(call views_rules,$(VIEWS_COMPACT_MECO_SOURCE),$(VIEWS_COMPACT_MECO_DIR),$(VIEWS_COMPACT_MECO_RULES)))
$(eval $(call views_rules,$(VIEWS_FAST_MECO_SOURCE),$(VIEWS_FAST_MECO_DIR),$(VIEWS_FAST_MECO_RULES),$(FAST_PERIOD_PS)))

# The low-power base keeps the compact's outline and extraction rules.
$(eval $(call views_rules,$(VIEWS_LP_SOURCE),$(VIEWS_LP_DIR),$(VIEWS_LP_RULES)))
$(eval $(call views_rules,$(VIEWS_LP4_SOURCE),$(VIEWS_LP4_DIR),$(VIEWS_LP4_RULES)))

# Floorplan picture
# The picture is drawn by OpenROAD's GUI, which can't read the router's
# database, so the placed design goes over as DEF.
FLOORPLAN_PICTURE_SOURCE ?= $(VIEWS_SOURCE)/3_place.odb
FLOORPLAN_PICTURE_WORK ?= build/views/floorplan
FLOORPLAN_PICTURE ?= doc/ibc_search_floorplan.png
FLOORPLAN_PICTURE_PLACED = $(FLOORPLAN_PICTURE_WORK)/$(VIEWS_TOP)_placed.def
FLOORPLAN_PICTURE_DEF ?= $(if $(filter %.def,$(FLOORPLAN_PICTURE_SOURCE)),$(FLOORPLAN_PICTURE_SOURCE),$(FLOORPLAN_PICTURE_PLACED))
FLOORPLAN_PICTURE_MAX_BYTES ?= 300000

$(FLOORPLAN_PICTURE_PLACED): $(wildcard $(FLOORPLAN_PICTURE_SOURCE))
	@test -s $(FLOORPLAN_PICTURE_SOURCE) || { echo "floorplan: $(FLOORPLAN_PICTURE_SOURCE) is missing or empty"; exit 1; }
	@echo "floorplan: DEF of $(FLOORPLAN_PICTURE_SOURCE)"
	@mkdir -p $(@D)
	PLACED_ODB=$(FLOORPLAN_PICTURE_SOURCE) PLACED_NETLIST=$(FLOORPLAN_PICTURE_WORK)/$(VIEWS_TOP)_placed.v PLACED_DEF=$@ \
	  $(PNR) -no_init -exit scripts/export_placed.tcl > $(FLOORPLAN_PICTURE_WORK)/def.log 2>&1 \
	  || { tail -n 20 $(FLOORPLAN_PICTURE_WORK)/def.log; echo "floorplan: DEF failed, see $(FLOORPLAN_PICTURE_WORK)/def.log"; exit 1; }
	@test -s $@ || { echo "floorplan: $@ is empty"; exit 1; }

# The GUI saves every shade of its blending, over 60,000 colors and 500 kB.
# Reduced to 64 colors, the picture keeps its look at a fifth of the size.
floorplan-picture: $(FLOORPLAN_PICTURE_DEF) flow/floorplan_picture.tcl
	@echo "floorplan: picture of $(FLOORPLAN_PICTURE_DEF)"
	@mkdir -p $(FLOORPLAN_PICTURE_WORK)
	rm -f $(FLOORPLAN_PICTURE_WORK)/floorplan_full.png
	FLOORPLAN_PICTURE_DEF=$(FLOORPLAN_PICTURE_DEF) FLOORPLAN_PICTURE=$(FLOORPLAN_PICTURE_WORK)/floorplan_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/floorplan_picture.tcl > $(FLOORPLAN_PICTURE_WORK)/picture.log 2>&1 \
	  || { tail -n 20 $(FLOORPLAN_PICTURE_WORK)/picture.log; echo "floorplan: picture failed, see $(FLOORPLAN_PICTURE_WORK)/picture.log"; exit 1; }
	@grep '^floorplan_picture:' $(FLOORPLAN_PICTURE_WORK)/picture.log
	@test -s $(FLOORPLAN_PICTURE_WORK)/floorplan_full.png || { echo "floorplan: no picture written"; exit 1; }
	magick $(FLOORPLAN_PICTURE_WORK)/floorplan_full.png -dither None -colors 64 -strip -define png:exclude-chunks=date,time PNG8:$(FLOORPLAN_PICTURE)
	@size=$$(stat -c %s $(FLOORPLAN_PICTURE)); \
	  echo "floorplan: $(FLOORPLAN_PICTURE), $$(magick identify -format '%w x %h' $(FLOORPLAN_PICTURE)) px, $$size bytes"; \
	  test $$size -gt 0 -a $$size -le $(FLOORPLAN_PICTURE_MAX_BYTES) \
	    || { echo "floorplan: $(FLOORPLAN_PICTURE) is over $(FLOORPLAN_PICTURE_MAX_BYTES) bytes"; exit 1; }
