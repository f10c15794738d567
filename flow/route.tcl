# Global routing setup

# Route signals on M2 to M7 and the clock tree on M4 to M7
# M1 carries only cell pins and rails, and M8 and M9 the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
