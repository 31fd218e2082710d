# Layout configuration of ibc_search_lp4

# The four-lane derivative takes every setting of the low-power base, on
# the compact's outline and pins, with its own build folder. Settings of
# its own follow the include.
LP4_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
IBC_LEVEL_DIR := $(abspath $(LP4_FLOW_DIR)/..)/build/ibc_search_lp4
include $(LP4_FLOW_DIR)/lp.mk

# Detailed routing
# After the hold step, a net that a repair left with an output port's name
# but off that port is renamed. In the first layout the repair after the
# clock tree moved scan_out[4] onto a new net and left 6 pins on the old
# one, which the final netlist then drove from two places.
export POST_DETAIL_ROUTE_TCL = $(LP4_FLOW_DIR)/route_end.tcl
