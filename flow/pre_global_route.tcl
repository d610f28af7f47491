# ROUTING RESOURCES
# Placement is done, so the tighter adjustments no longer inflate the cells.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
