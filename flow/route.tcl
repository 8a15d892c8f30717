# Global routing settings

# Route signals on M2 to M7 and clocks on M4 to M7
# M8 and M9 carry only the supply grid.
set_routing_layers -signal M2-M7 -clock M4-M7

# Leave more of the horizontal layers to the global router
# Its last overflow sat on M2, M4 and M6 over the page match logic in the
# middle of the band, where the horizontal layers are a third used or less
# overall and the detailed router ends clean with room to spare.
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.2
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M6 0.15
