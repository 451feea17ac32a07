# READ-OUT BUS LAYERS
# The router's own per-net layer range; repeaters that repairs put on these
# nets later take it over.
set_net_routing -layers $::env(SCU_SPINE_LAYERS) [get_nets $spine_nets]
