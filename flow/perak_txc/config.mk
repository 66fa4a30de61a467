TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW)/../..)
TOP_BUILD ?= $(PROJECT_ROOT)/build/perak_txc
TILE_VIEWS ?= $(PROJECT_ROOT)/build/txc_tile/views

export DESIGN_NAME = perak_txc
export DESIGN_NICKNAME = perak_txc
export PLATFORM = asap7

# inputs, with the tile as a hardened block
export VERILOG_FILES = $(TOP_BUILD)/synth/perak_txc.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/perak_txc.func.sdc
export FUNC_SDC = $(SDC_FILE)
# The layout's own constraints (constraints/perak_txc.layout.sdc, none at present) come on top.
export LAYOUT_SDC = $(PROJECT_ROOT)/constraints/perak_txc.layout.sdc
export ADDITIONAL_LEFS = $(TILE_VIEWS)/txc_tile.lef
export ADDITIONAL_GDS = $(TILE_VIEWS)/txc_tile.gds
# The tile's GDS holds the SRAMs as empty cells, because the kit ships no layout for them.
export GDS_ALLOW_EMPTY = fakeregfile.*

# cells and corners
export ASAP7_USE_VT = LVT RVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/txc_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/txc_tile_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TILE_VIEWS)/txc_tile_typical.lib

# floorplan: two rows of four tiles either side of the spine
export DIE_AREA = 0 0 514.08 237.6
export CORE_AREA = 1.08 1.08 513.0 236.52
export EDGE_CHANNEL = 6.048 6.21
export TILE_CHANNEL = 10.08
export SPINE_HEIGHT = 96.12
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export KEEP_VARS = 1
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/tiles.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
export SPARES_TCL = $(TOP_FLOW)/spares.tcl
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/common/place_repair.tcl
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/common/post_cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_global_route.tcl
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 10
# Before routing, hold is repaired only where it misses. Padding on estimated wires was never taken back
# and left decoder inputs 30 to 50 ps past their hold at the fast corner and short of setup at the slow one.
export HOLD_SLACK_MARGIN = -1

# repair after routing (flow/common/routed_repair.tcl) and the closing check
# The wires are extracted as sign-off extracts them, so the repair aims 2 ps past the closing margins
# only for the reroute that follows it.
export ROUTED_SETUP_MARGIN = 12
export ROUTED_HOLD_MARGIN = 7
export CLOSING_SETUP_MARGIN = 10
export CLOSING_HOLD_MARGIN = 5
