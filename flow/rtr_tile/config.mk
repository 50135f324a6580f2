export PLATFORM = asap7
export DESIGN_NAME = rtr_tile
export DESIGN_NICKNAME = rtr_tile

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow

# netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/flow/rtr_tile/synth/rtr_tile.v
export CONSTRAINTS_DIR ?= $(PROJECT_DIR)/constraints
export SDC_FILE = $(CONSTRAINTS_DIR)/rtr_tile.func.sdc
export FUNC_SDC_FILE = $(SDC_FILE)

# libraries: every threshold, slow and fast corners, the three memories
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
MEMORIES = fakeram_256x128 fakeram_256x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
export ADDITIONAL_LIBS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform sets this list after the design's own file, so it is overridden here.
# DFFHQx4 has no scan twin, and flops stay RVT.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL* \
  DFFHQN*_ASAP7_75t_L DFFHQN*_ASAP7_75t_SL SDFH*_ASAP7_75t_L SDFH*_ASAP7_75t_SL

# floorplan
export DIE_AREA = 0 0 133.488 111.008
export CORE_AREA = 1.08 1.08 132.408 109.89
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/rtr_tile/footprint.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/common/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_SCRIPTS)/rtr_tile/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/rtr_tile/pdn_groups.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.62
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/common/padding.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/common/padding.tcl
export SKIP_REPORT_METRICS = 1

# scan chains, stitched by location once the cells are spread
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/common/scan_stitch.tcl

# clock tree of RVT buffers, with timing repaired against the constraints read again after it
export CTS_BUF_LIST = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/common/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/common/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15

# routing: clock trunks on M5 and M6, fill, and the register files as empty cells in the GDS
export MIN_CLK_ROUTING_LAYER = M5
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/rtr_tile/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/common/padding.tcl
export GDS_ALLOW_EMPTY = fake.*
