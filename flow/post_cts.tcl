# Clock tree finishing, then timing repair against the built tree

set block [ord::get_db_block]

source $::env(GIANT_PIP_FLOW_DIR)/post_cts_hang.tcl
source $::env(GIANT_PIP_FLOW_DIR)/leaf_split.tcl
source $::env(GIANT_PIP_FLOW_DIR)/leaf_place.tcl
source $::env(GIANT_PIP_FLOW_DIR)/scan_restitch.tcl

# Constraints again, with the port budgets at the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(GIANT_PIP_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
source $::env(GIANT_PIP_FLOW_DIR)/port_skew.tcl
report_clock_skew
report_tns
report_wns
report_worst_slack -min

# Timing repair
source $::env(GIANT_PIP_FLOW_DIR)/clock_cells.tcl
clock_cells_dont_touch 1
repair_timing_helper
clock_cells_dont_touch 0
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
