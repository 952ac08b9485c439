# Clock cells free again for the routed-database ECOs
source $::env(GIANT_PIP_FLOW_DIR)/clock_cells.tcl
clock_cells_dont_touch 0
