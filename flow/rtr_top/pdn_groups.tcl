source $::env(FLOW_SCRIPTS)/common/power_groups.tcl

# M7 groups on the three free tracks between reserved ones, VDD VSS VDD and VSS VDD VSS in
# turn, each 32 periods (8.192 um), so that every net has a via stack at least every 4.1 um
# onto the tiles' M6 pins. V6 and V7 cuts stand 78 nm apart.
add_power_groups M7 {VIA67 0.078 VIA78 0.078} 32 0 {VDD VSS VDD}
add_power_groups M7 {VIA67 0.078 VIA78 0.078} 32 16 {VSS VDD VSS}

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
