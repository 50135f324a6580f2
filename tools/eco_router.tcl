# the router's own commands that the top's ECO uses

# nets held to a range of routing layers, such as M6-M7, except for ways into their pins
proc hold_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# detailed routing of the nets that are not held, without timing
proc route_unheld {args} {
  detailed_route {*}$args -no_timing
}

# opens, dead ends and rings in the wiring, as a count
proc wiring_faults {} {
  return [check_wiring]
}
