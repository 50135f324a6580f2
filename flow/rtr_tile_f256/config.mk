# the derivative's tile: the product tile's settings and scripts on a larger outline
include $(dir $(lastword $(MAKEFILE_LIST)))../rtr_tile/config.mk

export DESIGN_NAME = rtr_tile_f256
export DESIGN_NICKNAME = rtr_tile_f256
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/flow/rtr_tile_f256/synth/rtr_tile_f256.v

# floorplan, derived in the floorplan section of the derivative
export DIE_AREA = 0 0 163.296 139.872
export CORE_AREA = 1.08 1.08 162.216 138.78

# the product tile's constraints, which name ports only
export CONSTRAINTS_LEVEL = rtr_tile

# Macros in the product's columns: with the attribute macros stacked on the banks, 107 M4
# spacing faults stayed at the tail table's pins after detailed routing (route-1-tile-f256).
export TILE_MACROS_STACKED = 0

# spare groups, placed fixed at the tap step (floorplan section of the derivative)
export POST_TAPCELL_TCL = $(FLOW_SCRIPTS)/common/spare_cells.tcl
export SPARE_PITCH = 16
