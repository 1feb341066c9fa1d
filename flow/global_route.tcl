# Routing layer adjustments

# Derate M2 and M3 harder than the upper layers, since the rails, the cell pins and the SRAM pin escapes crowd them.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.2
