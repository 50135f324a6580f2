source $::env(FLOW_SCRIPTS)/common/padding.tcl

# The platform prices clock wires at 51 ohm/um, but the trunks are routed on M6 and M7.
set_wire_rc -clock -layer M6
set_routing_layers -signal M2-M7 -clock M6-M7

# The tiles' clock pins stay on the clock net. The tree builder reads each tile's clock tree
# path from its timing model and reaches the pin that much earlier than the top's registers.
set ::macro_clock_pins {}
