# Signals up to TopMetal1, TopMetal2 for supplies alone
set_routing_layers -signal Metal2-TopMetal1

# Crowded lower layers get the larger share taken off. Metal3 keeps more, because the supply
# via stacks under every TopMetal1 strap already take its tracks across each strap column.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15
