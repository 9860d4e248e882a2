# at the stock 0.25 the horizontal layers overflowed east of the tree levels, so M4 and M6 give up less of their
# capacity than M2, whose tracks the cell pins need
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.15
