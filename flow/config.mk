# Layout configuration of ibc_search

export DESIGN_NAME = ibc_search
export DESIGN_NICKNAME = ibc_search
export PLATFORM = asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
KIT_DIR = $(FLOW_HOME)/platforms/asap7

export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/ibc_search/synth/ibc_search.v
export SDC_FILE ?= $(FLOW_DIR)/ibc_search.sdc

# The flow unsets SDC_FILE before the clock tree stage, so the hooks that
# read the constraints again take the path from here.
export DESIGN_SDC_FILE ?= $(SDC_FILE)
export IBC_MODE ?= func

export NUM_CORES = 8

# Libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(KIT_DIR)/lef/fakeram7_256x256.lef \
                         $(KIT_DIR)/lef/fakeram7_2048x39.lef
export ADDITIONAL_LIBS = $(KIT_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(KIT_DIR)/lib/NLDM/fakeram7_2048x39.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/rc.tcl

# Floorplan
# Square core of 53% utilization at the first synthesis of the
# three-lane RTL: 39,526 um2 at the start of placement, with 28,524 um2 of
# macros, the scan swap and the taps. Core and margin are multiples of 2.16 um, on both the row
# height and the M4 pitch, so that macros snap flush to the core edges.
export DIE_AREA = 0 0 280.8 280.8
export CORE_AREA = 4.32 4.32 276.48 276.48
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
# The pins of a bank leave on M4 along one edge and climb right there.
# A 4 um halo beside that edge keeps repair from lining buffers up along
# it: at 2 um the write bus buffers stood in a column at the edge of bank
# 0, and the mouth of its channel overflowed.
export MACRO_PLACE_HALO = 4 2
export MACRO_ROWS_HALO_X = 4
export MACRO_ROWS_HALO_Y = 2
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
# Scan pins from west to east in the order of the interface, which every
# level keeps. The pin placer chose it for the first baseline; the layout
# of the repaired ring chose another, which the derivatives' frozen pin
# order check refused.
export IBC_SCAN_ORDER = scan_out[6] scan_in[7] scan_in[1] scan_out[0] scan_in[0] scan_in[6] \
  scan_out[5] scan_out[1] scan_in[2] scan_en scan_in[3] scan_out[2] scan_in[4] scan_out[3] \
  scan_out[7] scan_in[5] scan_out[4]

# Placement
export PLACE_DENSITY = 0.50
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PLACE_PINS_ARGS = -corner_avoidance 5 -min_distance 0.2

# Clock tree
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# A port register is pulled onto an earlier clock net only where its clock
# edge stays under 50 ps at the slow corner, at every level. The baseline's
# layout of the repaired ring pulled pv_data_q and other registers onto
# nets that gave 28 clock pins up to 77 ps at the typical corner, where
# sign-off allows 60.
export IBC_PULL_MAX_SLEW = 50
# A register that the bound keeps off the net above its leaf gets a copy of
# that net's driver instead (flow/cts.tcl, pull in late registers).
export IBC_PULL_COPY = 1
# Repair setup to 40 ps, since the layout must keep 30 ps in hand for
# later changes and extraction moves the slack by some ps either way.
export SETUP_SLACK_MARGIN = 40
# Just under zero, so that the repair pads no end that already meets hold.
# The constraints' 8 ps of hold uncertainty is the margin; at 0 or above,
# each round added a thousand buffers or more to ends that met.
export HOLD_SLACK_MARGIN = -1

# Routing
export MIN_CLK_ROUTING_LAYER = M4
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 20 -verbose

# Detailed routing
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route.tcl
# Inner nets that a repair left with a port's name are renamed at every
# level, not only in the grade and the four-lane level. The baseline's
# layout of the repaired ring left functional loads on an inner net named
# scan_out[6], which the final netlist then tied to the port.
export IBC_RENAME_PORT_NAMED_NETS = 1
# Detailed routing starts only within these bounds at global route:
# setup slack in ps and overflow in tracks.
export ROUTE_MIN_SLACK = -30
export ROUTE_MAX_OVERFLOW = 0

# Finishing
export USE_FILL = 0
