# Global routing capacity by layer
# Metal2 and Metal3 carry the pin access under the cell rows, and a crowded Metal2 is what slows the detailed
# router on this kit, so both keep more of their tracks free than the layers above.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
set_routing_layers -signal Metal2-TopMetal1
