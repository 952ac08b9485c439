# Setup ECO on the final database: threshold-voltage swaps only
# An LVT cell has the footprint and pins of its RVT twin, so the routing stays as
# it is and only the netlist, the DEF and the GDS are written again. It runs in a
# session of its own, because a swap inside the flow's final stage crashed in the
# global router's callback. ECO_LIBS holds the slow corner's Liberty, and the
# margin ECO_SETUP_MARGIN is in the library's time unit (ps).

source $::env(SCRIPTS_DIR)/util.tcl

set results $::env(RESULTS_DIR)
set margin $::env(ECO_SETUP_MARGIN)

foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $results/6_final.odb
read_spef $results/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
puts [format "before: worst setup slack %.1f ps, TNS %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]

# Each round swaps every RVT cell on the paths that end under the margin
set swapped 0
for {set round 1} {$round <= 8} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    break
  }
  set in_round 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst eq "NULL"} continue
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)R$} $master -> stem]} continue
      set twin [$db findMaster ${stem}L]
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      incr in_round
    }
  }
  incr swapped $in_round
  puts [format "round %d: %d paths under %.1f ps, %d cells to LVT, worst now %.1f ps" \
    $round [llength $paths] $margin $in_round [expr {[sta::worst_slack_cmd max] * 1e12}]]
  if {$in_round == 0} {
    break
  }
}
puts [format "after: worst setup slack %.1f ps, TNS %.1f ps, %d cells swapped" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] $swapped]

# Data pins near the slew limit
# Liberty's max_transition at SS is 320 ps, and a long net can come out a few ps
# over it after routing (run 19: 324 ps at the far end of a 200 um net from a
# BUFx5). The net's driver goes to LVT, whose faster edge takes some 25 ps off
# there (298 ps). Clock nets are left to the clock ECO.
set slew_limit $::env(ECO_SLEW_PS)
set slew_swaps 0
set slow_pins 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  set slew [get_property $pin slew_max]
  if {$slew <= $slew_limit} continue
  incr slow_pins
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)R$} $master -> stem]} continue
    set twin [$db findMaster ${stem}L]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr slew_swaps
    puts [format "slew: %s %.1f ps, driver %s to LVT, now %.1f ps" [get_full_name $pin] \
      $slew [$inst getName] [get_property $pin slew_max]]
  }
}
puts [format "slew: %d data pins over %.1f ps, %d drivers to LVT, worst setup %.1f ps" \
  $slow_pins $slew_limit $slew_swaps [expr {[sta::worst_slack_cmd max] * 1e12}]]

write_db $results/6_final.odb
write_verilog $results/6_final.v -remove_cells [find_physical_only_masters]
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/6_final.def
