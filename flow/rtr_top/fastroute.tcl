# Every net between the west end of the spine and the rest crosses the spine beside the
# keep-out or runs over the westmost tiles on their reserved M6 tracks. That cut is nearly
# full, so the layers keep 15% of their tracks in hand for detailed routing, not the
# platform's quarter. The reserved M7 tracks are already out of the grid.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
