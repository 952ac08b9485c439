# Clock ECO on the final database: clock drivers of slow leaves and of hold
# misses to LVT, short hold paths to RVT
# Like the setup ECO this keeps every wire, since an LVT cell has its RVT twin's
# footprint and pins. ECO_CORNER picks the pass. "typ" reads the typical
# Liberty (ECO_TYP_LIBS) and swaps the driver of every leaf whose register clock
# pins switch slower than ECO_CLOCK_SLEW ps, the corner at which sign-off holds
# clock slew to 60 ps. "slow_fast" reads both corners (ECO_SLOW_LIBS,
# ECO_FAST_LIBS) and swaps the clock driver of every register that captures a
# path under ECO_HOLD_MARGIN ps of hold (SRAMs too), since an earlier capture
# edge needs no new cell. LVT cells on the paths still short then go back to
# RVT. A swap that leaves setup negative and worse than before is taken back.

source $::env(SCRIPTS_DIR)/util.tcl

set results $::env(RESULTS_DIR)
set pass $::env(ECO_CORNER)

if {$pass eq "typ"} {
  foreach lib $::env(ECO_TYP_LIBS) {
    read_liberty $lib
  }
} else {
  define_corners slow fast
  foreach lib $::env(ECO_SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(ECO_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
}
read_db $results/6_final.odb
if {$pass eq "typ"} {
  read_spef $results/6_final.spef
} else {
  read_spef -corner slow $results/6_final.spef
  read_spef -corner fast $results/6_final.spef
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

set db [ord::get_db]

# Driver of a register's or an SRAM's clock pin
proc clock_driver {cell} {
  set inst [sta::sta_to_db_inst $cell]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm clk]
  }
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    return "NULL"
  }
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc is_sram {cell} {
  return [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
}

proc lvt_twin {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)R$} $master -> stem]} {
    return "NULL"
  }
  return [[ord::get_db] findMaster ${stem}L]
}

proc setup_ps {} {
  return [expr {[sta::worst_slack_cmd max] * 1e12}]
}

proc hold_ps {} {
  return [expr {[sta::worst_slack_cmd min] * 1e12}]
}

# Stream port registers late at SS
# The port budgets count from the mean clk arrival at SS, and the routed tree
# can leave a port register later than the tree's port step saw it. In each of
# three rounds, the clock driver one level higher than in the round before, on
# the path of every port register more than 20 ps late, goes to LVT. A round's
# swaps on the path of a port register that comes out more than 20 ps early are
# taken back. When a round costs setup, each of its swaps is tried by itself and
# only those that cost setup go back (run 20 took back a whole round for the
# writer branch alone, and with it the loader branch that was late). The 20 ps
# keep room under the plan's 30 ps and sign-off's 44.4 ps.
proc upper_driver {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return "NULL"
  }
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc slow_rise_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set arrival ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ clk \^ \(clock prop\)} [$path tag]]} {
      set time [expr {[$path arrival] * 1e12}]
      if {$arrival eq "" || $time > $arrival} {
        set arrival $time
      }
    }
  }
  $paths finish
  return $arrival
}

proc port_offsets {port_cells} {
  sta::worst_slack_cmd max
  set total 0.0
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins -clock clk] {
    set arrival [slow_rise_arrival $pin]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      dict set arrivals [get_full_name [get_cells -of_objects $pin]] $arrival
    }
  }
  set mean [expr {$total / [dict size $arrivals]}]
  set offsets [dict create]
  foreach name [dict keys $port_cells] {
    if {![dict exists $arrivals $name]} {
      error "port register $name has no clk arrival at SS"
    }
    dict set offsets $name [expr {[dict get $arrivals $name] - $mean}]
  }
  return [list $mean $offsets]
}

proc clock_path {cell} {
  set path {}
  set inst [clock_driver $cell]
  while {$inst ne "NULL" && [llength $path] < 30} {
    lappend path $inst
    set inst [upper_driver $inst]
  }
  return $path
}

if {$pass ne "typ"} {
  set port_target 20
  set port_cells [dict create]
  set registers [dict create]
  foreach cell [all_registers -cells -clock clk] {
    dict set registers [get_full_name $cell] 1
  }
  foreach pin [concat \
      [get_fanout -from [get_ports {idx_tdata* idx_tvalid idx_tlast skip_tready}] -endpoints_only] \
      [get_fanin -to [get_ports {idx_tready skip_tdata* skip_tvalid skip_tlast}] -startpoints_only]] {
    if {[$pin is_top_level_port]} continue
    set cell [get_cells -of_objects $pin]
    if {[dict exists $registers [get_full_name $cell]]} {
      dict set port_cells [get_full_name $cell] $cell
    }
  }
  if {[dict size $port_cells] == 0} {
    error "no stream port registers found"
  }
  set port_swaps 0
  for {set round 1} {$round <= 4} {incr round} {
    lassign [port_offsets $port_cells] mean offsets
    set late {}
    set early {}
    dict for {name offset} $offsets {
      if {$offset > $port_target} {
        lappend late $name
      } elseif {$offset < -$port_target} {
        lappend early $name
      }
    }
    set values [dict values $offsets]
    puts [format "port registers at SS, round %d: mean %.1f ps, %.1f to %.1f ps, %d late, %d early" \
      $round $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [llength $late] [llength $early]]
    if {$round == 4 || [llength $late] == 0} break
    set setup_before [setup_ps]
    set swapped [dict create]
    foreach name $late {
      set inst [lindex [clock_path [dict get $port_cells $name]] [expr {$round - 1}]]
      if {$inst eq "" || [dict exists $swapped [$inst getName]]} continue
      set twin [lvt_twin $inst]
      if {$twin eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} continue
      dict set swapped [$inst getName] [list $inst [$inst getMaster]]
      $inst swapMaster $twin
    }
    lassign [port_offsets $port_cells] mean offsets
    set undone 0
    dict for {name offset} $offsets {
      if {$offset >= -$port_target} continue
      foreach inst [clock_path [dict get $port_cells $name]] {
        if {[dict exists $swapped [$inst getName]]} {
          lassign [dict get $swapped [$inst getName]] inst master
          $inst swapMaster $master
          dict unset swapped [$inst getName]
          incr undone
        }
      }
    }
    set setup_after [setup_ps]
    if {$setup_after < 0 && $setup_after < $setup_before} {
      puts [format "round %d: setup would be %.1f ps, each swap judged by itself" $round $setup_after]
      dict for {name entry} $swapped {
        lassign $entry inst master
        $inst swapMaster $master
      }
      set kept [dict create]
      dict for {name entry} $swapped {
        lassign $entry inst master
        $inst swapMaster [lvt_twin $inst]
        set setup [setup_ps]
        if {$setup < 0 && $setup < $setup_before} {
          $inst swapMaster $master
          puts [format "  %s taken back, setup would be %.1f ps" $name $setup]
        } else {
          dict set kept $name $entry
        }
      }
      set swapped $kept
    }
    incr port_swaps [dict size $swapped]
    puts [format "round %d: %d clock drivers to LVT, %d taken back for early port registers" \
      $round [dict size $swapped] $undone]
    dict for {name entry} $swapped {
      puts "  $name to LVT"
    }
  }
  puts "port registers: $port_swaps clock drivers to LVT"
}

# Setup paths still under 0 ps at SS
# The setup ECO swaps cells on the data path, and a path that is LVT all along
# can still fail (run 19: a merge node's compare into its queue gate, -2.6 ps).
# Such a path gets its launching register's clock drivers to LVT, the leaf
# first and then the level above, so that it launches earlier. A swap stays only
# if the worst setup does not get worse and the total negative slack gets
# better, the worst hold stays above the lower of the ECO's hold margin and its
# value before, and no stream port register ends up more than 1 ps further from
# the mean than the furthest one was before. This runs ahead of the hold pass,
# whose swaps are kept only while setup holds.
proc port_spread {port_cells} {
  lassign [port_offsets $port_cells] mean offsets
  set spread 0.0
  dict for {name offset} $offsets {
    set spread [expr {max($spread, abs($offset))}]
  }
  return $spread
}

proc setup_tns_ps {} {
  return [expr {[sta::total_negative_slack_cmd max] * 1e12}]
}

if {$pass ne "typ"} {
  set spread_before [port_spread $port_cells]
  set setup_swaps 0
  for {set level 0} {$level < 3 && [setup_ps] < 0} {incr level} {
    set candidates [dict create]
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 50 \
        -endpoint_path_count 1] {
      set start [get_property $path startpoint]
      if {[$start is_top_level_port]} continue
      set chain [clock_path [get_cells -of_objects $start]]
      if {[llength $chain] > $level} {
        set inst [lindex $chain $level]
        dict set candidates [$inst getName] $inst
      }
    }
    dict for {name inst} $candidates {
      set twin [lvt_twin $inst]
      if {$twin eq "NULL"} continue
      set master [$inst getMaster]
      set setup_now [setup_ps]
      set tns_now [setup_tns_ps]
      set hold_now [hold_ps]
      $inst swapMaster $twin
      set setup_after [setup_ps]
      set tns_after [setup_tns_ps]
      set hold_after [hold_ps]
      set spread [port_spread $port_cells]
      if {$setup_after < $setup_now || $tns_after <= $tns_now
          || $hold_after < min($hold_now, $::env(ECO_HOLD_MARGIN)) - 0.05
          || $spread > max($spread_before + 1.0, $port_target)} {
        $inst swapMaster $master
        puts [format "setup level %d: %s taken back, setup %.1f ps, TNS %.1f ps, hold %.1f ps, port spread %.1f ps" \
          $level $name $setup_after $tns_after $hold_after $spread]
      } else {
        incr setup_swaps
        puts [format "setup level %d: %s to LVT, setup %.1f ps, TNS %.1f ps, hold %.1f ps, port spread %.1f ps" \
          $level $name $setup_after $tns_after $hold_after $spread]
      }
    }
  }
  puts [format "setup paths: %d clock drivers to LVT, worst setup %.1f ps" $setup_swaps [setup_ps]]
}

# Candidates
set drivers [dict create]
if {$pass eq "typ"} {
  set limit $::env(ECO_CLOCK_SLEW)
  set slow_pins 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $limit && ![is_sram [get_cells -of_objects $pin]]} {
      set driver [clock_driver [get_cells -of_objects $pin]]
      if {$driver ne "NULL"} {
        incr slow_pins
        dict set drivers [$driver getName] $driver
      }
    }
  }
  puts [format "clock pins over %.1f ps at the typical corner: %d, under %d drivers" \
    $limit $slow_pins [dict size $drivers]]
} else {
  set margin $::env(ECO_HOLD_MARGIN)
  set paths [find_timing_paths -path_delay min -slack_max $margin \
    -group_path_count 1000 -endpoint_path_count 1]
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    if {[$endpoint is_top_level_port]} continue
    set driver [clock_driver [get_cells -of_objects $endpoint]]
    if {$driver ne "NULL"} {
      dict set drivers [$driver getName] $driver
    }
  }
  puts [format "hold endpoints under %.1f ps: %d, under %d clock drivers" \
    $margin [llength $paths] [dict size $drivers]]
}

set setup_before [setup_ps]
set hold_before [hold_ps]
puts [format "before: worst setup %.1f ps, worst hold %.1f ps" $setup_before $hold_before]

# Swaps, each kept only if setup holds
set kept 0
dict for {name inst} $drivers {
  set twin [lvt_twin $inst]
  if {$twin eq "NULL"} {
    puts "$name: [[$inst getMaster] getName] has no LVT twin"
    continue
  }
  set master [$inst getMaster]
  set setup_now [setup_ps]
  $inst swapMaster $twin
  set setup_after [setup_ps]
  if {$setup_after < 0 && $setup_after < $setup_now} {
    $inst swapMaster $master
    puts [format "%s: taken back, setup would be %.1f ps" $name $setup_after]
  } else {
    incr kept
    puts [format "%s: %s to LVT, setup %.1f ps, hold %.1f ps" $name [$master getName] \
      $setup_after [hold_ps]]
  }
}
puts [format "after: %d clock drivers to LVT, worst setup %.1f ps, worst hold %.1f ps" \
  $kept [setup_ps] [hold_ps]]

# Hold paths still under the margin: LVT cells that the setup ECO or repair put
# on them go back to RVT, each kept only if setup holds
if {$pass ne "typ"} {
  set slower 0
  set paths [find_timing_paths -path_delay min -slack_max $margin \
    -group_path_count 1000 -endpoint_path_count 1]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [$inst getMaster]
      if {![regexp {^(.*_ASAP7_75t_)L$} [$master getName] -> stem]} continue
      set twin [$db findMaster ${stem}R]
      if {$twin eq "NULL"} continue
      set setup_now [setup_ps]
      $inst swapMaster $twin
      if {[setup_ps] < 0 && [setup_ps] < $setup_now} {
        $inst swapMaster $master
      } else {
        incr slower
        puts [format "%s: %s to RVT, setup %.1f ps, hold %.1f ps" [$inst getName] \
          [$master getName] [setup_ps] [hold_ps]]
      }
    }
  }
  puts [format "hold paths: %d data cells back to RVT, worst setup %.1f ps, worst hold %.1f ps" \
    $slower [setup_ps] [hold_ps]]
}

if {$pass eq "typ"} {
  set over 0
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $limit && ![is_sram [get_cells -of_objects $pin]]} {
      incr over
    }
  }
  puts [format "clock pins still over %.1f ps: %d" $limit $over]
}

write_db $results/6_final.odb
write_verilog $results/6_final.v -remove_cells [find_physical_only_masters]
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/6_final.def
