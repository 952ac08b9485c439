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
