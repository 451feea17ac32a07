# CLOCK LAYERS
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(SCU_CLOCK_TOP_LAYER)
