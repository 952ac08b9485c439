# Stream port registers to the mean clock arrival
# The port budgets count from the mean arrival of the clk registers, so a port
# register far from it eats into its port's budget. A register more than
# PORT_SKEW_TARGET ps early gets a clock buffer of its own in front of its clock
# pin. A late one has its leaf buffer fed from the net one level higher, which
# takes the delay of the buffer above it off the whole leaf; the net above
# loses one load and the net two levels up gains one. Leaves whose upper
# drivers are not plain buffers stay as they are, since the net above a gate
# or an inverter is another clock. Hanging each late register on its own
# buffer instead loaded one writer branch with 150 buffers (142 ps of slew).
# A raised leaf whose port registers come out early goes back, and the
# registers that were late on it then get a buffer of their own fed from the
# leaf's own input net (run 16 left them up to 40 ps late after going back).

set block [ord::get_db_block]
set target $::env(PORT_SKEW_TARGET)
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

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

# Slow branches above late port registers
# A branch buffer that drives many loads over a long span switches its leaves
# slowly, and every register below it comes out late (run 20: a BUFx8 with 17
# loads over 122 um left 98 ps of slew at SS and 178 registers late). Such a
# buffer on a late port register's path goes up to BUFx12, before the rounds
# and again after them, since the rounds' own buffers load that net too (67 ps
# before them, 98 ps after, on run 21's placement).
set slow_branch_slew 70.0
set up_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
proc clock_path_up {inst} {
  set path {}
  set input [$inst findITerm CLK]
  while {$input ne "NULL" && [$input getNet] ne "NULL" && [llength $path] < 30} {
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    lappend path $driver
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
  }
  return $path
}

proc upsize_slow_branches {port_registers target slow_branch_slew up_master} {
  set arrivals [clk_arrivals]
  set total 0.0
  dict for {name arrival} $arrivals {
    set total [expr {$total + $arrival}]
  }
  set mean [expr {$total / [dict size $arrivals]}]
  set upsized [dict create]
  foreach name [dict keys $port_registers] {
    if {[dict get $arrivals $name] - $mean <= $target} continue
    foreach driver [clock_path_up [dict get $port_registers $name]] {
      set master [[$driver getMaster] getName]
      if {![regexp {^BUFx(8|10)_ASAP7_75t_R$} $master]} continue
      if {[dict exists $upsized [$driver getName]]} continue
      set slew [get_property [get_pins [$driver getName]/Y] slew_max]
      dict set upsized [$driver getName] 1
      if {$slew <= $slow_branch_slew} continue
      $driver swapMaster $up_master
      utl::report [format "branch %s (%s, %.1f ps slew) above late port register %s to BUFx12" \
        [$driver getName] $master $slew $name]
    }
  }
  estimate_parasitics -placement
}
upsize_slow_branches $port_registers $target $slow_branch_slew $up_master

# Up to three rounds of changes
set index 0
set added 0
set raised [dict create]
set late_on_leaf [dict create]
set own_late [dict create]
set late_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
proc next_free_index {block index} {
  while {[$block findInst "port_clkbuf_$index"] ne "NULL" || [$block findNet "port_clk_$index"] ne "NULL"} {
    incr index
  }
  return $index
}
proc leaf_driver {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc own_buffer {block index master inst net} {
  set clock_pin [$inst findITerm CLK]
  set buffer [odb::dbInst_create $block $master "port_clkbuf_$index"]
  set output [odb::dbNet_create $block "port_clk_$index"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $clock_pin disconnect
  $clock_pin connect $output
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# The fifth round only measures.
set last_round 5
for {set round 1} {$round <= $last_round} {incr round} {
  set arrivals [clk_arrivals]
  set total 0.0
  dict for {name arrival} $arrivals {
    set total [expr {$total + $arrival}]
  }
  set mean [expr {$total / [dict size $arrivals]}]
  set early {}
  set late {}
  set reverted 0
  set outside_early 0
  set outside_late 0
  foreach name [dict keys $port_registers] {
    set offset [expr {[dict get $arrivals $name] - $mean}]
    if {$offset < -$target} {
      incr outside_early
    } elseif {$offset > $target} {
      incr outside_late
    }
    if {$round == $last_round || [dict exists $own_late $name]} continue
    set leaf_driver [leaf_driver [dict get $port_registers $name]]
    if {$leaf_driver ne "" && [dict exists $raised [$leaf_driver getName]]} {
      set parent [dict get $raised [$leaf_driver getName]]
      if {$parent ne {} && $offset < -$target} {
        set input [$leaf_driver findITerm A]
        $input disconnect
        $input connect $parent
        dict set raised [$leaf_driver getName] {}
        incr reverted
        utl::report [format "leaf %s back below %s, %s %.1f ps early" [$leaf_driver getName] \
          [$parent getName] $name [expr {-$offset}]]
        foreach late_name [dict get $late_on_leaf [$leaf_driver getName]] {
          set index [next_free_index $block $index]
          own_buffer $block $index $late_master [dict get $port_registers $late_name] $parent
          dict set own_late $late_name 1
          utl::report "late port register $late_name fed from [$parent getName] by port_clkbuf_$index"
          incr index
          incr added
        }
      }
      continue
    }
    if {$offset < -$target} {
      lappend early $name
    } elseif {$offset > $target} {
      lappend late $name
    }
  }
  utl::report [format "port skew round %d: mean %.1f ps, %d of %d port registers early, %d late" \
    $round $mean $outside_early [dict size $port_registers] $outside_late]
  if {$round == $last_round} {
    break
  }
  set moved 0
  foreach name $late {
    set leaf_driver [leaf_driver [dict get $port_registers $name]]
    if {$leaf_driver ne "" && [dict exists $raised [$leaf_driver getName]]} {
      set leaf_name [$leaf_driver getName]
      if {[dict get $raised $leaf_name] ne {}} {
        if {$name ni [dict get $late_on_leaf $leaf_name]} {
          dict lappend late_on_leaf $leaf_name $name
        }
      } else {
        set index [next_free_index $block $index]
        own_buffer $block $index $late_master [dict get $port_registers $name] [[$leaf_driver findITerm A] getNet]
        dict set own_late $name 1
        utl::report "late port register $name fed from above its leaf $leaf_name by port_clkbuf_$index"
        incr index
        incr added
        incr moved
      }
      continue
    }
    set upper ""
    if {$leaf_driver ne "" && [string match BUF* [[$leaf_driver getMaster] getName]]} {
      set parent [[$leaf_driver findITerm A] getNet]
      foreach iterm [$parent getITerms] {
        if {[$iterm isOutputSignal]} {
          set upper [$iterm getInst]
        }
      }
    }
    if {$upper eq "" || ![string match BUF* [[$upper getMaster] getName]]} {
      utl::warn FLW 951 "late port register $name has no buffer two levels up"
      continue
    }
    set input [$leaf_driver findITerm A]
    $input disconnect
    $input connect [[$upper findITerm A] getNet]
    dict set raised [$leaf_driver getName] $parent
    dict lappend late_on_leaf [$leaf_driver getName] $name
    utl::report "leaf [$leaf_driver getName] of late port register $name fed from above [$upper getName]"
    incr moved
  }
  if {[llength $early] == 0 && $moved == 0 && $reverted == 0} {
    set round [expr {$last_round - 1}]
    continue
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

upsize_slow_branches $port_registers $target $slow_branch_slew $up_master

# Gated branches of port registers alone
# Such a branch is short and lightly loaded, and its extracted wires come out
# faster against the mean than the placement estimate shows (run 20: the
# loader's write registers went from -23.6 ps at the tree to -36.3 ps routed).
# When its earliest register is more than half the target early, its root
# buffer below the gate is cut to BUFx4, which delays the branch by about
# 18 ps and still drives the root's few loads at under 40 ps of slew at SS.
set arrivals [clk_arrivals]
set total 0.0
dict for {name arrival} $arrivals {
  set total [expr {$total + $arrival}]
}
set mean [expr {$total / [dict size $arrivals]}]
set root_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
proc dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}
set port_insts [dict create]
foreach inst [dict values $port_registers] {
  dict set port_insts [$inst getName] 1
}
set roots [dict create]
foreach name [dict keys $port_registers] {
  if {[dict get $arrivals $name] - $mean >= -$target / 2.0} continue
  set below ""
  foreach driver [clock_path_up [dict get $port_registers $name]] {
    if {[string match ICG* [[$driver getMaster] getName]]} {
      if {$below ne ""} {
        dict set roots [$below getName] [list $below $driver]
      }
      break
    }
    set below $driver
  }
}
dict for {root_name entry} $roots {
  lassign $entry root gate
  set sinks 0
  set others 0
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match HB* $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[dict exists $port_insts [$inst getName]]} {
        incr sinks
      } elseif {[dummy_load $inst]} {
        continue
      } else {
        incr others
      }
    }
  }
  set master [[$root getMaster] getName]
  if {$others > 0 || ![regexp {^BUFx(5|6f|8|10|12|12f|16f|24)_ASAP7_75t_R$} $master]} {
    utl::report "root $root_name below [$gate getName] ($master) kept: $sinks port registers, $others other sinks"
    continue
  }
  $root swapMaster $root_master
  utl::report "root $root_name below [$gate getName] ($master, $sinks port registers alone) to BUFx4"
}
if {[dict size $roots] > 0} {
  estimate_parasitics -placement
  set arrivals [clk_arrivals]
  set total 0.0
  dict for {name arrival} $arrivals {
    set total [expr {$total + $arrival}]
  }
  set mean [expr {$total / [dict size $arrivals]}]
  set offsets {}
  foreach name [dict keys $port_registers] {
    lappend offsets [expr {[dict get $arrivals $name] - $mean}]
  }
  utl::report [format "port skew after the branch roots: mean %.1f ps, %.1f to %.1f ps" $mean \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}
utl::report "port skew: $added clock buffers added"
