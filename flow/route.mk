# Routing and finishing stages

export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_DIR)/flow/pre_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_done.tcl

# ASAP7 has no antenna rules in its technology LEF.
export SKIP_ANTENNA_REPAIR   = 1

# Filler cells come with detailed routing. The platform has no metal fill rules.
export USE_FILL              = 0

