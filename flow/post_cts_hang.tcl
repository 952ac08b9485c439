# SRAM clock pins onto the register tree, after the tree is built

set block [ord::get_db_block]

proc is_clock_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|CKBUF|HB)} [[$inst getMaster] getName]]
}

proc driven_insts {net} {
  set insts {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend insts [$iterm getInst]
    }
  }
  return $insts
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Leaf nets of a branch: nets below the root net, through the builder's buffers
# only, that clock at least one flop
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set flops 0
    foreach inst [driven_insts $net] {
      if {[is_clock_repeater $inst]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      } elseif {[[$inst getMaster] isSequential]} {
        incr flops
      }
    }
    if {$flops > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 944 "clock net [$net getName] has no driver"
}

proc distance {net x y} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    return 1e12
  }
  set box [$driver getBBox]
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}

# SRAM clock pins onto the register tree
# Each SRAM joins its own branch one buffer above the leaf net nearest its clock
# pin. The macros need 50 ps of hold on every input, and at the leaves that cost
# about five hold buffers an input (run 9). One buffer level ahead of the flops
# gives that margin, and the read data leaves as much earlier.
# The macro's clock pin (25 fF) and its wire then loaded that branch net, whose
# leaf buffers switched late and slowly (run 11: clock slew and hold misses). So
# each SRAM gets a clock buffer of its own, fed from the net above the branch
# net and placed by the branch net's driver, which keeps its arrival level with
# that net.
set sram_buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set sram_index 0
foreach {name root_name} $::sram_clock_nets {
  set inst [$block findInst $name]
  set root [$block findNet $root_name]
  if {$inst eq "NULL" || $root eq "NULL"} {
    utl::error FLW 942 "SRAM $name or its clock net $root_name is gone"
  }
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf [leaf_nets $root] {
    set d [distance $leaf $x $y]
    if {$best eq "" || $d < $best_distance} {
      set best $leaf
      set best_distance $d
    }
  }
  if {$best eq ""} {
    utl::error FLW 943 "no leaf clock net below $root_name for $name"
  }
  set driver [[driver_iterm $best] getInst]
  if {[is_clock_repeater $driver]} {
    set best [[$driver findITerm A] getNet]
  }

  set branch_driver [[driver_iterm $best] getInst]
  if {[is_clock_repeater $branch_driver]} {
    set feed [[$branch_driver findITerm A] getNet]
  } else {
    set feed $best
  }
  set buffer [odb::dbInst_create $block $sram_buffer_master "sram_clkbuf_$sram_index"]
  set net [odb::dbNet_create $block "sram_clk_$sram_index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
  lassign [$branch_driver getLocation] bx by
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED
  incr sram_index
  utl::report [format "%s clock by %s on %s, %.1f um from the leaf buffer" $name \
    [$buffer getName] [$feed getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# Idle gate's flops beside the gate, on a clock buffer of their own
# The tree builder clocks the idle gate's enable flop and the core reset
# synchronizer from whichever free branch nets it likes, and a lone flop at the
# middle of the die can end up on a net whose driver stands far off (run 18: the
# enable flop 98 um from its driver, 102 ps of slew at TT). These flops go back
# beside the gate, which the builder may have moved, and share one buffer of
# their own fed from the net two levels above the enable flop's leaf. The long
# wire then lies on that net, on the clock layers. The flops' clock then comes
# about one buffer level ahead of the other free flops, which splits the period
# between the gate's enable check and the request into the flop. Fed one level
# above the leaf, the enable check kept 1 ps at SS after repair and the request
# 214 ps; clocked from the gate's own clock net, the request missed by 102 ps.
set idle_gate [$block findInst u_idle_gate.u_icg]
if {$idle_gate eq "NULL"} {
  utl::error FLW 953 "idle gate u_idle_gate.u_icg is gone"
}
set flops {}
foreach name $::idle_group {
  set flop [$block findInst $name]
  if {$flop eq "NULL"} {
    utl::error FLW 953 "flop $name of the idle gate's group is gone"
  }
  lappend flops $flop
}
set feed [[[lindex $flops 0] findITerm CLK] getNet]
for {set level 0} {$level < 2} {incr level} {
  set driver [[driver_iterm $feed] getInst]
  if {![is_clock_repeater $driver]} break
  set feed [[$driver findITerm A] getNet]
}
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set buffer [odb::dbInst_create $block $buffer_master idle_group_clkbuf]
set net [odb::dbNet_create $block idle_group_clk]
$net setSigType CLOCK
[$buffer findITerm A] connect $feed
[$buffer findITerm Y] connect $net

lassign [$idle_gate getLocation] gate_x gate_y
set east [expr {$gate_x + [[$idle_gate getMaster] getWidth]}]
set west $gate_x
foreach flop $flops {
  set clock [$flop findITerm CLK]
  set old [$clock getNet]
  $clock disconnect
  $clock connect $net
  # A builder buffer left without loads goes
  if {$old ne $feed && [llength [driven_insts $old]] == 0} {
    set driver [[driver_iterm $old] getInst]
    if {[is_clock_repeater $driver]} {
      utl::report "[$driver getName] drives nothing once [$flop getName] has left it, removed"
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
    }
  }
  if {[string match core_enable_early* [$flop getName]]} {
    $flop setLocation $east $gate_y
  } else {
    set west [expr {$west - [[$flop getMaster] getWidth]}]
    $flop setLocation $west $gate_y
  }
  $flop setPlacementStatus PLACED
}
$buffer setLocation $gate_x [expr {$gate_y + [[$idle_gate getMaster] getHeight]}]
$buffer setPlacementStatus PLACED
utl::report "[join $::idle_group {, }] beside the idle gate, clocked by [$buffer getName] from [$feed getName]"
