TILE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TILE_FLOW)/../..)
TILE_BUILD ?= $(PROJECT_ROOT)/build/txc_tile

export DESIGN_NAME = txc_tile
export DESIGN_NICKNAME = txc_tile
export PLATFORM = asap7

# inputs
export VERILOG_FILES = $(TILE_BUILD)/synth/txc_tile.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/txc_tile.func.sdc
export FUNC_SDC = $(SDC_FILE)
# The layout's own margin on the overrun rule (constraints/txc_tile.layout.sdc) comes on top.
export LAYOUT_SDC = $(PROJECT_ROOT)/constraints/txc_tile.layout.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
# The kit ships no layout for the SRAM, so the GDS merge leaves its cell empty.
export GDS_ALLOW_EMPTY = fakeregfile.*

# cells and corners
export ASAP7_USE_VT = LVT RVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# 231 rows of core: the cells after synthesis and the four SRAMs take 46% of it (specification, "Floorplan")
export DIE_AREA = 0 0 117.936 64.53
export CORE_AREA = 1.08 0 116.856 62.37
# Pins are placed with the floorplan; the later steps keep its variables, so that they leave the pins alone.
export FOOTPRINT_TCL = $(TILE_FLOW)/pins.tcl
export KEEP_VARS = 1
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TILE_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(TILE_FLOW)/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# placement
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
export SPARES_TCL = $(TILE_FLOW)/spares.tcl
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/common/place_repair.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/common/post_cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/constraints.tcl
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 10
# Hold is padded to 8 ps after the tree, 3 ps over the closing check's margin. At 20 ps the repair placed
# 2,478 hold cells (0.47 mW), 8 ps placed 1,896 and the routed tile still held 12.9 ps.
export HOLD_SLACK_MARGIN = 8
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/power_recovery.tcl

# routing, and the closing check on wires extracted as sign-off extracts them
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/post_route.tcl
export ROUTED_SETUP_MARGIN = 12
export ROUTED_HOLD_MARGIN = 10
export CLOSING_SETUP_MARGIN = 10
export CLOSING_HOLD_MARGIN = 5
