# Routing layers

# Keep signals and clocks on met1 to met4, under the power straps of met5
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1-met4 0.2
