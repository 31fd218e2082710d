# Layout configuration of ibc_search_fast

# The 1.2 GHz grade takes every setting of the compact outline but those
# below, with its own build folder.
FAST_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
IBC_LEVEL_DIR := $(abspath $(FAST_FLOW_DIR)/..)/build/ibc_search_fast
include $(FAST_FLOW_DIR)/compact.mk

# Functional core period in ps, which the constraints read
export IBC_CORE_PERIOD_PS = 833

# Libraries and corners
# Repair may not choose SLVT cells. SLVT goes where synthesis put it and
# where the Vt plan of the clock tree and routing stages puts it.
override export DONT_USE_CELLS += *_ASAP7_75t_SL

# Floorplan
# Keep no M6 in reserve. At 833 ps one gcell edge beside the pin edge of
# bank 6, where M6 is the only horizontal layer, stayed one track over
# its capacity of 8 with 10% or 8% in reserve, since the reserve is taken
# in whole tracks. M6 carries no cell pin, and the global router's
# placement estimate reads this reserve too.
export IBC_M6_ADJUSTMENT = 0.0

# Placement

# Clock tree
# Aim repair at 55 ps, since the slack fell by 13 ps from global route to
# sign-off in the first layouts and sign-off must keep 30 ps.
export SETUP_SLACK_MARGIN = 55
# The Vt plan: cells of paths in these classes that end under the setup
# margin after repair are swapped to SLVT (Plan of ibc_search, section
# 1.2 GHz grade).
export IBC_SLVT_CLASSES = alignment {adder tree} rate compare {SRAM access} ports {hash sums}
export IBC_KEEP_PORT_BUFFERS = 1
export IBC_PULL_MAX_SLEW = 50

# Routing

# Detailed routing
export IBC_RENAME_PORT_NAMED_NETS = 1

# Finishing
