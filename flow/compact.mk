# Layout configuration of ibc_search_compact

# The compact outline takes every setting of the baseline but those below.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# A level built on these settings names its own build folder first.
IBC_LEVEL_DIR ?= $(PROJECT_DIR)/build/ibc_search_compact

# Libraries and corners
# The layout starts on the updated kit: the wire capacitance is scaled,
# and the withdrawn cells are barred from every repair on top of the
# platform's own bars. The platform sets the bars after this file, so
# they are held by override.
export LAYER_PARASITICS_FILE = $(IBC_LEVEL_DIR)/rc.tcl
override export RCX_RULES = $(IBC_LEVEL_DIR)/rcx_patterns.rules
WITHDRAWN_CELLS := $(shell grep -v '^[#]' $(IBC_LEVEL_DIR)/banned_cells.txt 2>/dev/null)
ifeq ($(strip $(WITHDRAWN_CELLS)),)
$(error $(IBC_LEVEL_DIR)/banned_cells.txt is missing or empty)
endif
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* $(WITHDRAWN_CELLS)

# Floorplan
# Square core of 65% utilization at the start of placement. The hash
# table stands alone in the west column and the source buffer leads the
# north row. The Plan of ibc_search, section Compact outline, derives the
# widths.
export DIE_AREA = 0 0 254.88 254.88
export CORE_AREA = 4.32 4.32 250.56 250.56
export IBC_SOURCE_PLACE = row
export IBC_HASH_INSET = 0
export IBC_SOURCE_GAP = 4.32
export IBC_PIN_CHANNEL = 27.67
export IBC_CORRIDOR = 8.0
# Starting utilization that the floorplan check accepts, in percent
export IBC_UTILIZATION = 60 70
# The write bus and the read buses cross the north row on M6 where the
# 78 um band is full. With 15% of M6 in reserve, six gcell edges beside
# the macros' pin edges stayed one track over; 10% leaves none.
export IBC_M6_ADJUSTMENT = 0.10

# Placement
# Port registers of the data buses stand beside their pins from before
# global placement until detailed placement (Plan of ibc_search, section
# I/O budgets), so that the placer can't draw a unit away from its edge.
export IBC_PORT_REGISTERS = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/port_registers.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/release_held.tcl

# Spare cells after global placement, one cluster to each square of the
# pitch and one to each quarter where the control units fill a square
# (Plan of ibc_search, section Spare cells)
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spares.tcl
export IBC_SPARE_PITCH = 20
export IBC_SPARE_DENSE = 2
export IBC_SPARE_DENSE_UNITS = u_ring u_candgen u_validity u_result
export IBC_SPARE_DENSE_SHARE = 0.4
export IBC_SPARE_MIX = INVx1_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 2 \
  NOR2x1_ASAP7_75t_R 2 AND2x2_ASAP7_75t_R 1 OR2x2_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1 \
  AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 DFFHQNx1_ASAP7_75t_R 1
export IBC_SPARE_TIE = TIELOx1_ASAP7_75t_R

# Clock tree
# The levels on the compact outline pass the clock checks with the pull
# bound alone, so no driver is copied for a pulled register.
export IBC_PULL_COPY = 0

# Routing

# Detailed routing
# Put a delay cell before each end that misses hold, or keeps under 3 ps
# of it, on the extracted wires after detailed routing, where setup has
# 100 ps to give. The estimate before routing missed the clock wires of
# short scan hops by up to 10 ps.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/hold_fix.tcl
export IBC_HOLD_FIX_MARGIN = 3
export IBC_HOLD_FIX_SETUP = 100
export IBC_HOLD_FIX_CELL = HB1xp67_ASAP7_75t_L

# Finishing
