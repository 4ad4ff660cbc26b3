# Global routing layers and capacity
# The SRAM pins stand on M4 at the macro edges, as in the lane, so M4 keeps its
# full capacity and the other layers hold back a tenth. Giving M6 or M2 their
# full capacity too removed the overflow over the middle page buffers, but
# detailed routing then ended with 26,000 to 42,000 violations.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.1
set_global_routing_layer_adjustment M4 0
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
