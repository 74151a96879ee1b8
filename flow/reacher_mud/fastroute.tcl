# Global routing resources of reacher_mud
# Metal4 and Metal5 carry few of the cells' pin vias, so global routing may fill 85% of their tracks
# against 70% on Metal2 and Metal3. TopMetal1 has tracks of its own at the full pitch of its wires
# and keeps all of them.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2-Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0
