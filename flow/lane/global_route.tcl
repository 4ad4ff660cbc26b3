# Global routing layers and capacity
# The history pins stand on M4 at the macro edge, so their access gcells lie
# mostly over the macro, where the stock quarter held back on every layer
# left about 100 edges over capacity with free tracks. M4 keeps its full
# capacity and the other layers hold back a tenth, which leaves no edge over.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.1
set_global_routing_layer_adjustment M4 0
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
