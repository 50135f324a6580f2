source $::env(FLOW_SCRIPTS)/common/scan_swap.tcl

# The stretches of the channel under the keep-out that the abstract opens are obstructed from
# the floorplan on, so that the top's own wires leave them free. Left to the router, the free
# M3 stretch moved from one route to the next (x 166.986 to 172.908 um, then 166.014 to 170.532).
source $::env(FLOW_SCRIPTS)/../eco/keepout_channel.tcl
