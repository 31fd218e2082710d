# Layout configuration of ibc_search_lp4

# The four-lane derivative takes every setting of the low-power base, on
# the compact's outline and pins, with its own build folder. Settings of
# its own follow the include.
LP4_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
IBC_LEVEL_DIR := $(abspath $(LP4_FLOW_DIR)/..)/build/ibc_search_lp4
include $(LP4_FLOW_DIR)/lp.mk
