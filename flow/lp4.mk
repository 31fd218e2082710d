# Layout configuration of ibc_search_lp4

# The four-lane derivative takes every setting of the low-power base, on
# the compact's outline and pins, with its own build folder. Settings of
# its own follow the include.
LP4_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
IBC_LEVEL_DIR := $(abspath $(LP4_FLOW_DIR)/..)/build/ibc_search_lp4
include $(LP4_FLOW_DIR)/lp.mk

# Detailed routing
# Inner nets that a repair left with a port's name are renamed before
# detailed routing, as in the grade. In the first layout the repair after
# the clock tree moved the scan_out[4] pin onto a new net and left six
# pins on the old one, which the final netlist then drove from two places.
export IBC_RENAME_PORT_NAMED_NETS = 1
# The hold step's delay cell takes the two-drive hold buffer. In the first
# layout the one-drive buffer that the step put before bank 1's address
# pin gave a 351 ps edge at the slow corner, over the library's 320 ps.
export IBC_HOLD_FIX_CELL = HB2xp67_ASAP7_75t_L
