# Own checks of scan, resets and clocks

# Include after tools/tools.mk and flow/flow.mk, which name the simulator,
# the router, the synthesized netlist and the layout results. The layout
# checks read what `make final` left and rebuild nothing.
CHECKS_DIR ?= build/checks
RESET_NETLIST ?= $(SYNTH_NETLIST)
CLOCK_SKEW_LIMIT_PS ?=
CLOCK_REPORT_MODE ?= func
CLOCK_GATE_DISTANCE_UM ?=
CLOCK_REPORT_LOG = $(CHECKS_DIR)/clock_report$(if $(filter-out func,$(CLOCK_REPORT_MODE)),_$(CLOCK_REPORT_MODE)).log

.PHONY: scan-check reset-check reset-check-rtl reset-check-netlist clock-report

# Scan shift of the routed netlist
scan-check:
	SIM=$(SIM) PNR=$(PNR) LAYOUT_RESULTS=$(LAYOUT_RESULTS) SCAN_WORK=$(CHECKS_DIR)/scan tools/scan_shift.sh

# Reset from unknown state, RTL and synthesized netlist
reset-check: reset-check-rtl reset-check-netlist

reset-check-rtl: $(RTL_FILES)
	SIM=$(SIM) RESET_WORK=$(CHECKS_DIR)/reset_rtl tools/reset_check.sh rtl $(RTL_FILES)

reset-check-netlist: $(RESET_NETLIST)
	SIM=$(SIM) RESET_WORK=$(CHECKS_DIR)/reset_netlist tools/reset_check.sh netlist $(RESET_NETLIST)

# Clock insertion and port register skew of the final layout
clock-report:
	@mkdir -p $(CHECKS_DIR)
	LAYOUT_RESULTS=$(LAYOUT_RESULTS) SDC_FILE=$(SDC_FILE) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    LAYER_PARASITICS_FILE=$(abspath $(LAYOUT_RC)) CLOCK_SKEW_LIMIT_PS=$(CLOCK_SKEW_LIMIT_PS) \
	    CLOCK_REPORT_MODE=$(CLOCK_REPORT_MODE) CLOCK_GATE_DISTANCE_UM=$(CLOCK_GATE_DISTANCE_UM) \
	    $(PNR) -no_splash -exit -threads 4 scripts/clock_report.tcl 2>&1 \
	    | tee $(CLOCK_REPORT_LOG) | grep --line-buffered '^clock_report:'
	@tail -n 1 $(CLOCK_REPORT_LOG) | grep -qx 'clock_report: PASS' \
	    || { echo "clock_report: did not end on PASS, see $(CLOCK_REPORT_LOG)"; exit 1; }
