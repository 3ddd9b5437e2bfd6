# routing layers
# TopMetal2 belongs to the chip grid, so signals and clocks stop at TopMetal1.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Metal2 and Metal3 are derated hard, because the detailed router spends most of its time where
# global routing crowds them, and the upper layers still carry the long nets.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15
