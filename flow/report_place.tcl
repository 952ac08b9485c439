# Placement figures: cells, area, slack at both corners and the worst setup paths

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Cells without taps, fill and decap
set cells 0
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      incr flops
    }
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "placed cells %d (flops %d), cell area %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
  $cells $flops $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

foreach name [sta::scenes] {
  set scene [sta::find_scene $name]
  puts [format "corner %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps" $name \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}

# Worst setup paths, one for each endpoint, with their logic depth
set path_ends [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -scenes [lindex [sta::scenes] 0]]
set path_ends [lsort -real -index 0 [lmap path_end $path_ends { list [sta::time_sta_ui [$path_end slack]] $path_end }]]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach entry [lrange $path_ends 0 19] {
  set path_end [lindex $entry 1]
  set pins [[$path_end path] pins]
  set depth 0
  foreach pin $pins {
    if {[$pin is_driver] && ![$pin is_top_level_port]} {
      incr depth
    }
  }
  set start [lindex $pins end]
  if {[get_full_name $start] in $clock_ports} {
    set start [lindex $pins end-1]
  }
  puts [format "%8.1f ps  depth %2d  %s -> %s" [sta::time_sta_ui [$path_end slack]] [expr {$depth - 1}] \
    [get_full_name $start] [get_full_name [lindex $pins 0]]]
}
