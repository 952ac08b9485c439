# Stream port registers to the mean clock arrival
# The port budgets count from the mean arrival of the clk registers, so a port
# register far from it eats into its port's budget. A register more than
# PORT_SKEW_TARGET ps early gets a clock buffer of its own in front of its clock
# pin. A late one gets a buffer of its own fed from the net above its leaf
# buffer, which trades that buffer's load of a whole leaf for one flop. A port
# register hung straight on that net would make the global router take it for a
# leaf net and route it on the signal layers. Leaves driven by anything but a
# buffer stay as they are, since the net above a gate or an inverter is another
# clock.

set block [ord::get_db_block]
set target $::env(PORT_SKEW_TARGET)
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set late_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

proc rise_arrival {pin} {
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

proc clk_arrivals {} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock clk] {
    set arrival [rise_arrival $pin]
    if {$arrival ne ""} {
      dict set arrivals [get_full_name [get_cells -of_objects $pin]] $arrival
    }
  }
  return $arrivals
}

# Registers behind the stream inputs and ahead of the stream outputs
set port_registers {}
set registers [dict create]
foreach cell [all_registers -cells -clock clk] {
  dict set registers [get_full_name $cell] 1
}
foreach pin [get_fanout -from [get_ports {idx_tdata* idx_tvalid idx_tlast skip_tready}] -endpoints_only] {
  if {[$pin is_top_level_port]} continue
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  if {[dict exists $registers $name]} {
    dict set port_registers $name [sta::sta_to_db_inst $cell]
  }
}
foreach pin [get_fanin -to [get_ports {idx_tready skip_tdata* skip_tvalid skip_tlast}] -startpoints_only] {
  if {[$pin is_top_level_port]} continue
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  if {[dict exists $registers $name]} {
    dict set port_registers $name [sta::sta_to_db_inst $cell]
  }
}
if {[dict size $port_registers] == 0} {
  utl::error FLW 950 "no stream port registers found"
}

# Up to three rounds, one buffer a register a round
set index 0
set added 0
proc next_free_index {block index} {
  while {[$block findInst "port_clkbuf_$index"] ne "NULL" || [$block findNet "port_clk_$index"] ne "NULL"} {
    incr index
  }
  return $index
}
for {set round 1} {$round <= 3} {incr round} {
  set arrivals [clk_arrivals]
  set total 0.0
  dict for {name arrival} $arrivals {
    set total [expr {$total + $arrival}]
  }
  set mean [expr {$total / [dict size $arrivals]}]
  set early {}
  set late {}
  foreach name [dict keys $port_registers] {
    set offset [expr {[dict get $arrivals $name] - $mean}]
    if {$offset < -$target} {
      lappend early $name
    } elseif {$offset > $target} {
      lappend late $name
    }
  }
  utl::report [format "port skew round %d: mean %.1f ps, %d of %d port registers early, %d late" \
    $round $mean [llength $early] [dict size $port_registers] [llength $late]]
  set moved 0
  foreach name $late {
    set clock_pin [[dict get $port_registers $name] findITerm CLK]
    set driver ""
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]
        || [string match port_clkbuf* [$driver getName]]} {
      utl::warn FLW 951 "late port register $name has no clock buffer to move above"
      continue
    }
    set inst [dict get $port_registers $name]
    set index [next_free_index $block $index]
    set buffer [odb::dbInst_create $block $late_master "port_clkbuf_$index"]
    set net [odb::dbNet_create $block "port_clk_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $clock_pin disconnect
    $clock_pin connect $net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::report "late port register $name clocked from above [$driver getName]"
    incr index
    incr added
    incr moved
  }
  if {[llength $early] == 0 && $moved == 0} {
    break
  }
  foreach name $early {
    set inst [dict get $port_registers $name]
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    set index [next_free_index $block $index]
    set buffer [odb::dbInst_create $block $buffer_master "port_clkbuf_$index"]
    set net [odb::dbNet_create $block "port_clk_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm Y] connect $net
    $clock_pin disconnect
    $clock_pin connect $net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr index
    incr added
  }
  estimate_parasitics -placement
}
utl::report "port skew: $added clock buffers added"
