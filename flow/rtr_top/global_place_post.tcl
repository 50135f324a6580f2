source $::env(FLOW_SCRIPTS)/common/scan_stitch.tcl
source $::env(FLOW_SCRIPTS)/rtr_top/port_buffers.tcl
