# Layout configuration of ibc_search_lp

# The low-power base takes every setting of the compact outline, with its
# own build folder unless a level built on it names its own first. Each
# macro's own clock gate is moved beside the macro's clock pin when the
# clock tree is built, in the place of the buffer that an ungated macro
# gets there.
LP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
IBC_LEVEL_DIR ?= $(abspath $(LP_FLOW_DIR)/..)/build/ibc_search_lp
include $(LP_FLOW_DIR)/compact.mk

# Clock tree
# No port register is pulled up the tree onto a net whose edge is slower
# than 50 ps at the slow corner, as in the grade. In the first layout 115
# result registers pulled onto a few upper nets got edges of up to 155 ps
# at the typical corner, where sign-off allows 60.
export IBC_PULL_MAX_SLEW = 50
# A macro's gate drives the macro's clock pin (25 fF), so it takes the
# two-drive cell. In the first layout the hash table's gate, an ICGx1
# whose net climbs to M7 to reach the pin, gave a 333 ps edge at the
# slow corner, over the library's 320 ps.
export IBC_MACRO_GATE_CELL = ICGx2_ASAP7_75t_L

# Floorplan
# The pins stand where the compact has them, so that either level drops
# into the same place. Placed alone, the result pins came 15 um north.
# The west and east pins are put there before global placement, the
# north and south pins again after the pin placer, before the main
# global placement.
export IBC_PIN_PLACES = $(LP_FLOW_DIR)/compact_pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(LP_FLOW_DIR)/pin_places.tcl
