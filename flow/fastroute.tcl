# routing layers
# TopMetal2 belongs to the chip grid, so signals and clocks stop at TopMetal1. Clock nets start
# at Metal4, whose resistance is a quarter of Metal2's: on every layer the spread's long nets set
# an insertion delay of 2.780 ns at slow (route-19), from Metal4 up 2.499 ns (route-20).
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1

# Metal2 and Metal3 are derated hard, because the detailed router spends most of its time where
# global routing crowds them, and the upper layers still carry the long nets.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
# Metal5 keeps more of its tracks, because the input-bank channel overflowed on it at 0.15.
set_global_routing_layer_adjustment Metal5 0.10
set_global_routing_layer_adjustment TopMetal1 0.15

# repair after global routing
# Timing repair here skips rebuffering, which strings chains of small buffers along some nets
# (flow/rebuffer_chains.tcl). Removing such chains crashes the router's incremental update at
# this stage, so none are made.
set ::env(SETUP_MOVE_SEQUENCE) unbuffer,sizedown,sizeup,swap,clone,split
