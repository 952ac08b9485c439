# Timing model and abstract of the final block for one corner (CORNERS holds one
# name). Run through ORFS's 'run' target from the project's root, once a corner,
# because with several corners loaded the fast model gets the slow delays.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::clock_tree_built 1
set ::timing_model 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# The model carries the tree's latency in its arcs, not as a source latency
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
set out $::env(HANDOFF_DIR)
file mkdir $out
write_timing_model -scene $corner $out/giant_pip_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/giant_pip.lef
}
