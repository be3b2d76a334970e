# Global routing capacity of the top
# The channels beside the sweep carry the upper lanes' wires on the vertical
# layers alone, and the stock 25% reserve there left the channel mouths
# overflowing. The vertical layers keep a smaller reserve, the horizontal ones
# the stock one.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.25
set_global_routing_layer_adjustment M7 0.05
