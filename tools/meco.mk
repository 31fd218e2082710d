# Netlist of a metal-only ECO's base

# Include after tools/tools.mk and eco/meco.mk, which names the base and
# the ECO's folders. The router writes the netlist and DEF of the base's
# routed database, which the patch is cut against.
$(MECO_DIR)/base_routed.v $(MECO_DIR)/base_routed.def &: $(MECO_BASE_RESULTS)/6_final.odb
	@mkdir -p $(MECO_DIR)
	PLACED_ODB=$< PLACED_NETLIST=$(MECO_DIR)/base_routed.v PLACED_DEF=$(MECO_DIR)/base_routed.def \
	    $(PNR) -no_splash -exit -threads 4 scripts/export_placed.tcl > $(MECO_DIR)/base_routed.log 2>&1 \
	    || { tail -n 20 $(MECO_DIR)/base_routed.log; exit 1; }
	@test -s $(MECO_DIR)/base_routed.v
