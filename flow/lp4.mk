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
# The hold step's delay cell is a four-drive buffer. Before bank 1's
# address pin, the wire that the hold buffers drive gave edges of 351 ps
# (HB1xp67) and 352 ps (HB2xp67) at the slow corner, over the library's
# 320 ps, and the hold step needs only a few ps of delay.
export IBC_HOLD_FIX_CELL = BUFx4_ASAP7_75t_R
