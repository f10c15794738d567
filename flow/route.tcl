# Global routing setup

# Route signals on M2 to M7 and the clock tree on M4 to M7
# M1 carries only cell pins and rails, and M8 and M9 the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7

# Reserve less of the horizontal layers than of the vertical ones
# About 1,800 nets cross the middle of the strip east to west, on M2 and M4
# in the south band and on M6 over the bank row, while M5 and M7 stay below a
# quarter used. With 0.25 on every layer the route after the clock tree did
# not converge. With these figures it converged in nine extra iterations.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.15
