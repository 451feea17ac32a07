# CLOCK LAYERS
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(SCU_CLOCK_TOP_LAYER)

# M6 OVER THE BANKS
# The banks block M1 to M4, so wires that cross the bank row run on M6
# alone, between its straps. The stock reserve of a quarter of the tracks,
# and still 15%, left gcells over the edges of the middle banks one track
# short, which detailed routing closed. M6 keeps a reserve of 5%.
set_global_routing_layer_adjustment M6 0.05
