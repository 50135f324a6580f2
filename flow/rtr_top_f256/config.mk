# the derivative's top: the product top's settings and scripts on the larger tile
include $(dir $(lastword $(MAKEFILE_LIST)))../rtr_top/config.mk

export DESIGN_NAME = rtr_top_f256
export DESIGN_NICKNAME = rtr_top_f256
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/$(FLOW_BUILD)/rtr_top_f256/synth/rtr_top_f256.v

# the derivative's tile by its abstract
TILE_VIEWS = $(PROJECT_DIR)/$(FLOW_BUILD)/rtr_tile_f256/abstract
export ADDITIONAL_LEFS = $(TILE_VIEWS)/rtr_tile_f256.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/rtr_tile_f256.slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/rtr_tile_f256.slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/rtr_tile_f256.fast.lib
export ADDITIONAL_GDS = $(PROJECT_DIR)/$(FLOW_BUILD)/rtr_tile_f256/final.gds

# floorplan, derived in the floorplan section of the derivative
export DIE_AREA = 0 0 689.184 344.608
export CORE_AREA = 1.08 0 688.068 344.52

# the product top's constraints, which name ports only
export CONSTRAINTS_LEVEL = rtr_top

# spare groups, placed fixed at the tap step (floorplan section of the derivative)
export POST_TAPCELL_TCL = $(FLOW_SCRIPTS)/common/spare_cells.tcl
export SPARE_PITCH = 32

# the keep-out and its channel's open stretches, as derivative/derivative.mk gives them
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/rtr_top_f256/post_floorplan.tcl
export KEEPOUT = 154.296 140.940 184.296 170.940
export KEEPOUT_CHANNEL = M1 163.296 175.296 M3 166.986 172.908
