source $::env(FLOW_SCRIPTS)/common/power_groups.tcl

# M6 groups of VDD VSS VDD VSS on the four free tracks between reserved ones, one group in ten
# periods (3.2 um), with V5 cuts 58 nm apart onto the M5 straps, also as the tile's pins
add_power_groups M6 {VIA56 0.058} 10 0 {VDD VSS VDD VSS}

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
