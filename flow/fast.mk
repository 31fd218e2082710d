# Layout configuration of ibc_search_fast

# The 1.2 GHz grade takes every setting of the compact outline but those
# below, with its own build folder.
FAST_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
IBC_LEVEL_DIR := $(abspath $(FAST_FLOW_DIR)/..)/build/ibc_search_fast
include $(FAST_FLOW_DIR)/compact.mk

# Functional core period in ps, which the constraints read
export IBC_CORE_PERIOD_PS = 833

# Libraries and corners

# Floorplan

# Placement

# Clock tree

# Routing

# Detailed routing

# Finishing
