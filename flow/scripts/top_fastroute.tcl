# Global routing resources of the top
#
# Over the tiles only M6 and M7 are free, and most long wires of the strip
# spill onto them. Both layers have a wide pitch and no cell pins, so they keep
# more of their tracks than the lower layers.

set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
