# Routing resources for global routing

# The nine SRAMs block Metal1 to Metal4 over a third of the core, so the
# reserve that the router keeps for detailed routing stays small: a fifth of
# Metal2 and Metal3, where the pins are reached, and a tenth above.
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.1
set_routing_layers -signal Metal2-Metal5
