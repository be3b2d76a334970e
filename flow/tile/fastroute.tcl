# Global routing layers: M7 is the top's only signal layer above the partitions
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
