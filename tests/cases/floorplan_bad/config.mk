# Lane settings with the top's routing layers and one scan chain
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MACRO_KEEPOUT_X   = 2.0
export MACRO_KEEPOUT_Y   = 2.16
export SCAN_CHAINS       = 1
