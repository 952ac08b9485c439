# Own check of a giant_pip floorplan or placed database, named by CHECK_ODB.
# Every group runs; the script exits 1 if any failed, naming the cause.

set odb_file $::env(CHECK_ODB)
read_db $odb_file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set ::failures {}
proc fail {group message} {
  lappend ::failures "$group: $message"
  puts "FAIL $group: $message"
}
proc pass {group message} {
  puts "ok   $group: $message"
}
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set target_utilization [env_or FLOORPLAN_UTILIZATION 52]
set halo_x [env_or MACRO_ROWS_HALO_X 2.0]
set halo_y [env_or MACRO_ROWS_HALO_Y 1.08]
set key_master fakeram_256x128
set page_master fakeram_256x64

# Instances by kind
set macros {}
set cells {}
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}
            || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]
            || [string match TAPCELL* [$master getName]]} {
    continue
  } else {
    lappend cells $inst
    if {[$inst isPlaced]} {
      incr placed_cells
    }
  }
}
set placed [expr {$placed_cells > [llength $cells] / 2}]
puts "Checking $odb_file: [llength $macros] macros, [llength $cells] cells, $placed_cells placed"

# Utilization
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
foreach inst [concat $cells $macros] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
set aspect [expr {double([$core dx]) / [$core dy]}]
set summary [format "%.1f%% of %.1f x %.1f um (aspect %.3f)" $utilization [um [$core dx]] [um [$core dy]] $aspect]
if {abs($aspect - 1.5) > 0.01} {
  fail utilization "core aspect $aspect, planned 1.5"
} elseif {!$placed && abs($utilization - $target_utilization) > 2.0} {
  fail utilization "$summary, planned $target_utilization%"
} elseif {$placed && ($utilization < $target_utilization - 2.0 || $utilization > $target_utilization + 15.0)} {
  fail utilization "$summary after placement, planned $target_utilization% at floorplan"
} else {
  pass utilization $summary
}

# Macros: count, orientation, grid, core, overlaps
set lanes {}
set bad {}
set grid [$tech getManufacturingGrid]
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  if {$orient ni {R0 MY}} {
    lappend bad "$name is $orient"
  }
  if {![$inst isFixed]} {
    lappend bad "$name is not fixed"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend bad "$name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "$name leaves the core"
  }
  if {[regexp {(?:u_lane_|lane\\?\[)([0-9]+)} $name -> lane]} {
    dict lappend lanes $lane $master
  } else {
    lappend bad "$name is in no lane"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other getName] > $name
        && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]
        && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      lappend bad "$name overlaps [$other getName]"
    }
  }
}
set lane_count [dict size $lanes]
if {$lane_count < 4 || $lane_count > 7} {
  lappend bad "$lane_count lanes"
}
dict for {lane masters} $lanes {
  if {[lsort $masters] ne [lsort [list $key_master $page_master]]} {
    lappend bad "lane $lane holds $masters"
  }
}
# Each mirrored column faces an R0 column across the channel
foreach inst $macros {
  if {[$inst getOrient] ne "MY"} continue
  set box [$inst getBBox]
  set facing 0
  foreach other $macros {
    set other_box [$other getBBox]
    set channel [um [expr {[$other_box xMin] - [$box xMax]}]]
    if {[$other getOrient] eq "R0" && $channel > 10.0 && $channel < 40.0} {
      set facing 1
    }
  }
  if {!$facing} {
    lappend bad "[$inst getName] faces no R0 column"
  }
}
# SRAM pins on M4 tracks
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m4_tracks [$m4_grid getGridY]
foreach inst $macros {
  set pin [lindex [[$inst getMaster] getMTerms] 0]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set pin [$inst findITerm [$mterm getName]]
      break
    }
  }
  set centre [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]
  if {[lsearch -sorted -integer $m4_tracks $centre] < 0} {
    lappend bad "[$inst getName] pins are off the M4 tracks"
  }
}
if {[llength $bad]} {
  fail macros [join [lrange $bad 0 9] "; "]
} else {
  pass macros "[llength $macros] SRAMs in $lane_count lanes, R0/MY only, on grid and tracks, facing across channels"
}

# Keep-outs: no row and no cell within the halo of an SRAM
set bad {}
set keepout_x [expr {round(($halo_x - 0.01) * $dbu)}]
set keepout_y [expr {round(($halo_y - 0.01) * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $keepout_x && [$row_box xMax] > [$box xMin] - $keepout_x
        && [$row_box yMin] < [$box yMax] + $keepout_y && [$row_box yMax] > [$box yMin] - $keepout_y} {
      lappend bad "row [$row getName] reaches [$inst getName]"
      break
    }
  }
}
foreach inst $cells {
  if {![$inst isPlaced]} continue
  set cell_box [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell_box xMin] < [$box xMax] + $keepout_x && [$cell_box xMax] > [$box xMin] - $keepout_x
        && [$cell_box yMin] < [$box yMax] + $keepout_y && [$cell_box yMax] > [$box yMin] - $keepout_y} {
      lappend bad "[$inst getName] inside the keep-out of [$macro getName]"
    }
  }
}
if {[llength $bad]} {
  fail keepout [join [lrange $bad 0 9] "; "]
} else {
  pass keepout "no row or cell within $halo_x x $halo_y um of an SRAM"
}

# Pins: every port on its planned edge and layer
set bad {}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} continue
  if {[string match idx_* $name]} {
    set side west; set layer M4
  } elseif {[string match skip_* $name]} {
    set side east; set layer M4
  } else {
    set side south; set layer M5
  }
  set pins [$port getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend bad "$name is not placed"
    continue
  }
  foreach box [[lindex $pins 0] getBoxes] {
    set box_layer [[$box getTechLayer] getName]
    switch $side {
      west  { set on_edge [expr {[$box xMin] == [$die xMin]}] }
      east  { set on_edge [expr {[$box xMax] == [$die xMax]}] }
      south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
    }
    if {!$on_edge || $box_layer ne $layer} {
      lappend bad "$name on $box_layer off the $side edge"
    }
    if {$name in {clk rst_n reg_clk reg_rst_n}
        && abs(([$box xMin] + [$box xMax]) / 2 - $middle) > 0.1 * [$die dx]} {
      lappend bad "$name is not near the middle of the south edge"
    }
  }
}
if {[llength $bad]} {
  fail pins [join [lrange $bad 0 9] "; "]
} else {
  pass pins "[llength [$block getBTerms]] ports: idx_ west M4, skip_ east M4, the rest south M5"
}

# Routing layers: signals up to M7, M8 and M9 for supplies only
set bad {}
set top_signal [[$tech findLayer M7] getRoutingLevel]
if {[env_or MAX_ROUTING_LAYER M7] ne "M7"} {
  lappend bad "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER)"
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && ![$net isSpecial]} {
    set shapes [$wire getGeometry]
    foreach shape $shapes {
      if {[$shape isVia]} continue
      if {[[$shape getTechLayer] getRoutingLevel] > $top_signal} {
        lappend bad "[$net getName] routes on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getRoutingLevel] > $top_signal} {
          lappend bad "special signal net [$net getName] on [[$sbox getTechLayer] getName]"
        }
      }
    }
  }
}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
        lappend bad "[$port getName] pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
if {[llength $bad]} {
  fail layers [join [lrange $bad 0 9] "; "]
} else {
  pass layers "signals and signal pins on M7 and below"
}

# M7 bands: routing obstructions across the die, a third of the core's M7 tracks,
# evenly spaced, and no supply metal or via on M7 inside them
set bad {}
set m7 [$tech findLayer M7]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M7"} continue
  lappend bands [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}
set bands [lsort -integer -index 0 $bands]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set core_tracks 0
set band_tracks 0
foreach track $m7_tracks {
  if {$track < [$core xMin] || $track > [$core xMax]} continue
  incr core_tracks
  foreach band $bands {
    if {$track >= [lindex $band 0] && $track <= [lindex $band 1]} {
      incr band_tracks
      break
    }
  }
}
if {![llength $bands]} {
  lappend bad "no M7 obstruction"
} else {
  set share [expr {double($band_tracks) / $core_tracks}]
  if {abs($share - 1.0 / 3) > 0.015} {
    lappend bad [format "bands hold %.1f%% of the core's M7 tracks" [expr {100 * $share}]]
  }
  set steps {}
  for {set i 1} {$i < [llength $bands]} {incr i} {
    lappend steps [expr {[lindex $bands $i 0] - [lindex $bands [expr {$i - 1}] 0]}]
  }
  if {[llength $steps] && [tcl::mathfunc::max {*}$steps] - [tcl::mathfunc::min {*}$steps] > [$m7 getPitchX]} {
    lappend bad "bands are not evenly spaced"
  }
  foreach band $bands {
    if {[lindex $band 2] > [$die yMin] || [lindex $band 3] < [$die yMax]} {
      lappend bad "a band does not cross the die"
      break
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set layers {}
          if {[$sbox getTechVia] ne "NULL"} {
            set via [$sbox getTechVia]
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          } elseif {[$sbox getBlockVia] ne "NULL"} {
            set via [$sbox getBlockVia]
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          }
          if {"M7" ni $layers} continue
        } elseif {[[$sbox getTechLayer] getName] ne "M7"} {
          continue
        }
        foreach band $bands {
          if {[$sbox xMin] < [lindex $band 1] && [$sbox xMax] > [lindex $band 0]} {
            lappend bad "[$net getName] has M7 metal at x [um [$sbox xMin]] in a band"
            break
          }
        }
      }
    }
  }
}
if {[llength $bad]} {
  fail m7_bands [join [lrange [lsort -unique $bad] 0 9] "; "]
} else {
  pass m7_bands [format "%d bands, %d of %d core M7 tracks (%.1f%%), no supply metal in them" \
    [llength $bands] $band_tracks $core_tracks [expr {100.0 * $band_tracks / $core_tracks}]]
}

# Scan chains, once stitched: 16 chains from scan_in[k] to scan_out[k] through every
# scan flop once, clk chains 0 to 14 of about equal length, reg_clk chain 15, no chain
# mixing clocks, and a synchronizer's first stage followed only by its second
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return {}
}
proc repeater_input {inst} {
  if {![regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc clock_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 60} {incr depth} {
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
      return [$driver getName]
    } elseif {$kind ne "inst"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [repeater_input $inst]
    }
  }
  return ""
}
# Where a scan input comes from: a port, or a flop's QN, through repeaters
proc scan_source {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
      return [list port [$driver getName]]
    } elseif {$kind ne "inst"} {
      return {}
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return [list flop $inst]
    }
    set net [repeater_input $inst]
  }
  return {}
}

# Flops in the fan-in cone of a net, a few gates deep
proc cone_flops {net depth} {
  lassign [driver_of $net] kind driver
  if {$kind ne "inst"} {
    return {}
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential]} {
    return [list $inst]
  }
  if {$depth == 0} {
    return {}
  }
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found {*}[cone_flops [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return $found
}
# Synchronizers (instances u_*sync*) and their flops in stage order
proc sync_stages {flops} {
  set groups {}
  foreach flop $flops {
    if {[regexp {^(.*u_[^./]*sync[^./]*)[./]} [$flop getName] -> prefix]} {
      dict lappend groups $prefix $flop
    }
  }
  set stages {}
  dict for {prefix members} $groups {
    set previous {}
    foreach flop $members {
      foreach from [cone_flops [[$flop findITerm D] getNet] 4] {
        if {$from in $members && $from ne $flop} {
          dict set previous $flop $from
        }
      }
    }
    set order [lmap flop $members { if {[dict exists $previous $flop]} continue; set flop }]
    while {[llength $order] && [llength $order] < [llength $members]} {
      set next ""
      dict for {flop from} $previous {
        if {$from eq [lindex $order end]} {
          set next $flop
        }
      }
      if {$next eq ""} break
      lappend order $next
    }
    dict set stages $prefix $order
  }
  return $stages
}

set bad {}
set flops {}
set stitched 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      incr stitched
    }
  }
}
if {!$stitched} {
  puts "--   chains: not stitched yet ([llength $flops] scan flops)"
} else {
  # Follow each chain backwards from scan_out[k]
  set next_of {}
  set seen {}
  set lengths {}
  set clocks {}
  for {set k 0} {$k < 16} {incr k} {
    set port [$block findBTerm "scan_out\[$k\]"]
    set source [scan_source [$port getNet]]
    set chain {}
    while {[lindex $source 0] eq "flop"} {
      set flop [lindex $source 1]
      if {[dict exists $seen $flop]} {
        lappend bad "[$flop getName] sits in two chains"
        break
      }
      dict set seen $flop $k
      set chain [linsert $chain 0 $flop]
      set source [scan_source [[$flop findITerm SI] getNet]]
    }
    if {$source ne [list port "scan_in\[$k\]"]} {
      lappend bad "chain $k does not start at scan_in\[$k\]"
    }
    set chain_clocks [lsort -unique [lmap flop $chain { clock_of $flop }]]
    if {[llength $chain_clocks] != 1} {
      lappend bad "chain $k mixes clocks: $chain_clocks"
    }
    lappend lengths [llength $chain]
    lappend clocks [lindex $chain_clocks 0]
    # A synchronizer's first stage feeds only its second
    set previous ""
    foreach flop $chain {
      if {$previous ne ""} {
        dict set next_of $previous $flop
      }
      set previous $flop
    }
    if {$previous ne ""} {
      dict set next_of $previous "scan_out\[$k\]"
    }
  }
  if {[dict size $seen] != [llength $flops]} {
    lappend bad "[expr {[llength $flops] - [dict size $seen]}] scan flops in no chain"
  }
  for {set k 0} {$k < 15} {incr k} {
    if {[lindex $clocks $k] ne "clk"} {
      lappend bad "chain $k is on [lindex $clocks $k]"
    }
  }
  if {[lindex $clocks 15] ne "reg_clk"} {
    lappend bad "chain 15 is on [lindex $clocks 15]"
  }
  set clk_lengths [lrange $lengths 0 14]
  if {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths] > 2} {
    lappend bad "clk chains differ in length: $clk_lengths"
  }
  set synchronizers [sync_stages $flops]
  foreach {prefix stages} $synchronizers {
    set first [lindex $stages 0]
    set second [lindex $stages 1]
    if {[llength $stages] < 2} {
      lappend bad "synchronizer $prefix has no clear stage order"
      continue
    }
    if {[dict get $next_of $first] ne $second} {
      lappend bad "[$first getName] (first stage) shifts into [dict get $next_of $first]"
    }
  }
  if {[llength $bad]} {
    fail chains [join [lrange $bad 0 9] "; "]
  } else {
    pass chains "16 chains over [llength $flops] scan flops, lengths $lengths;\
 [dict size $synchronizers] synchronizers shift first stage into second"
  }
}

# Supplies: every power and ground pin of every instance on a supply net of its kind
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  fail supplies "[llength $unconnected] supply pins off their net, first [lrange $unconnected 0 4]"
} else {
  pass supplies "every power and ground pin is on its supply net"
}

# Legality of the placed cells
if {$placed} {
  if {[catch {check_placement} message]} {
    fail legality "check_placement: $message"
  } else {
    pass legality "check_placement is clean"
  }
}

if {[llength $::failures]} {
  puts "check_floorplan: [llength $::failures] group(s) failed on $odb_file"
  exit 1
}
puts "check_floorplan: all groups passed on $odb_file"
