# Layout configuration of ibc_search_lp

# The low-power base takes every setting of the compact outline, with its
# own build folder. Each macro's own clock gate is moved beside the
# macro's clock pin when the clock tree is built, in the place of the
# buffer that an ungated macro gets there.
LP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
IBC_LEVEL_DIR := $(abspath $(LP_FLOW_DIR)/..)/build/ibc_search_lp
include $(LP_FLOW_DIR)/compact.mk
