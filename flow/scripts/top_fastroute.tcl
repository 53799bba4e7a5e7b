# Global routing resources of the top
#
# The strip's wires run east to west, so the horizontal layers carry almost
# all of the demand while M7 stays nearly empty. Over the tiles only M6 and M7
# are free. M6 and M7 have a wide pitch and no cell pins, so they keep more of
# their tracks than the lower layers.

set_global_routing_layer_adjustment M2-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.05
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
