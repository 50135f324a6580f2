# The reserved M6 tracks are already out of the grid, so M6 keeps less capacity in hand for
# detailed routing than the platform's quarter on the other layers.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M5 0.25
set_global_routing_layer_adjustment M6 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
