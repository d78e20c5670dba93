# Global route settings

# Keep tie cells a site clear of their neighbours
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Route signals on met1 to met4, and clocks on met3 and met4
set_routing_layers -signal met1-met4 -clock met3-met4

# Hold back tracks on the crowded lower layers
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
