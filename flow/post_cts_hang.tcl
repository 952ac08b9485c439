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

# Idle gate enable flop on the gate's clock net
# The tree builder moves each clock gate to the middle of the branch it drives,
# so the idle gate no longer stands where pre_cts.tcl put its enable flop, and
# the builder clocks the flop from whichever free net it likes (run 18: a net
# whose driver stood 98 um away, 102 ps of slew at TT). The flop goes back beside
# the gate and hangs on the gate's own clock net, so the enable is launched and
# checked at one clock point.
set idle_gate [$block findInst u_idle_gate.u_icg]
set enable_flop [$block findInst $::idle_enable_flop]
if {$idle_gate eq "NULL" || $enable_flop eq "NULL"} {
  utl::error FLW 953 "idle gate or its enable flop $::idle_enable_flop is gone"
}
set gate_clock [[$idle_gate findITerm CLK] getNet]
set flop_clock [$enable_flop findITerm CLK]
set old_clock [$flop_clock getNet]
$flop_clock disconnect
$flop_clock connect $gate_clock

# A builder buffer left without loads goes, and so on up
while {$old_clock ne "NULL" && $old_clock ne $gate_clock} {
  set loads 0
  foreach iterm [$old_clock getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$old_clock getBTerms]] > 0} break
  set driver ""
  foreach iterm [$old_clock getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![is_clock_repeater $driver]} break
  set above [[$driver findITerm A] getNet]
  utl::report "[$driver getName] drives nothing once the enable flop has left it, removed"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $old_clock
  set old_clock $above
}

lassign [$idle_gate getLocation] gate_x gate_y
$enable_flop setLocation [expr {$gate_x + [[$idle_gate getMaster] getWidth]}] $gate_y
$enable_flop setPlacementStatus PLACED
utl::report "[$enable_flop getName] beside the idle gate, clocked from [$gate_clock getName]"
