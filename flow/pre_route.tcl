# Global route capacity by layer
# M2 takes most of the cells' pin access, so it keeps more room than the layers
# above. M7 loses a third of its tracks to the band obstructions already.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3-M7 0.25
set_routing_layers -clock M4-M7 -signal M2-M7

# The repair after global routing leaves the clock tree as built too
# (clock_cells.tcl). route_done.tcl takes the flags off again.
source $::env(GIANT_PIP_FLOW_DIR)/clock_cells.tcl
clock_cells_dont_touch 1
