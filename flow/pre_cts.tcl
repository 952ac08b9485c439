# Clock structure before the tree is built

set block [ord::get_db_block]

# SRAM clock pins leave the tree builder
# The builder puts macros on a tree of their own, clocked well before the flops
# that feed them, which costs thousands of hold buffers. The SRAMs go back on the
# register tree of their own branch after it is built (post_cts.tcl).
set ::sram_clock_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 941 "[$inst getName] has no clock net"
  }
  dict set ::sram_clock_nets [$inst getName] [$net getName]
  $iterm disconnect
}
utl::report "SRAM clock pins held out of the tree: [dict size $::sram_clock_nets]"

# Idle gate enable flop beside the gate
# The enable of the gate at the root is checked a tree's depth before the flops
# that launch it, so it comes from one flop, and that flop sits beside the gate.
# The reset joins the enable through one gate of logic (rtl/giant_pip.v).
set idle_gate [$block findInst u_idle_gate.u_icg]
if {$idle_gate eq "NULL"} {
  utl::error FLW 946 "no idle gate u_idle_gate.u_icg"
}
set pending [list [[$idle_gate findITerm ENA] getNet]]
set seen {}
set enable_flops {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[[$driver getMaster] isSequential]} {
      if {[string match core_enable_early* [$driver getName]]} {
        lappend enable_flops $driver
      }
      continue
    }
    if {[dict size $seen] > 40} {
      utl::error FLW 948 "idle gate enable cone runs past [$driver getName]"
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend pending [$input getNet]
      }
    }
  }
}
if {[llength $enable_flops] != 1} {
  utl::error FLW 949 "expected one core_enable_early flop behind the idle gate's enable, found [llength $enable_flops]"
}
set enable_flop [lindex $enable_flops 0]
set ::idle_enable_flop [$enable_flop getName]

# Clock slew
# Sign-off allows 60 ps at every clock pin at TT. The builder sizes its wires for
# CTS_MAX_SLEW at SS, its own corner, which leaves room at TT without a later ECO.
configure_cts_characterization -max_slew [expr {$::env(CTS_MAX_SLEW) * 1e-12}]

# Gates at the centre of their branches
# The global placer pulls a gate toward its enable logic. A gate drives a whole
# branch, so it goes to the centroid of what it clocks, which shortens the widest
# nets of the tree; detailed placement legalizes it after.
proc sink_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

set gates 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set x 0
  set y 0
  set count 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [sink_xy $iterm] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
    incr count
  }
  if {$count == 0} {
    utl::error FLW 945 "clock gate [$gate getName] drives nothing"
  }
  $gate setLocation [expr {$x / $count - [[$gate getMaster] getWidth] / 2}] [expr {$y / $count}]
  $gate setPlacementStatus PLACED
  incr gates
}
if {$gates == 0} {
  utl::error FLW 940 "no clock gate found"
}
utl::report "Clock gates placed at the centre of their sinks: $gates"
# Idle gate, its enable flop and the core reset synchronizer
# The tree builder moves a gate to the middle of the bounding box of its output
# net (run 18: the idle gate went 49 um west of the sinks' centroid), so the idle
# gate goes there now. Its enable flop and the core reset synchronizer stand
# beside it, because the reset opens the gate directly and that path ends at the
# gate's early clock pin.
set box_x0 ""
foreach iterm [[[$idle_gate findITerm GCLK] getNet] getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [sink_xy $iterm] sink_x sink_y
  if {$box_x0 eq ""} {
    lassign [list $sink_x $sink_y $sink_x $sink_y] box_x0 box_y0 box_x1 box_y1
  }
  set box_x0 [expr {min($box_x0, $sink_x)}]
  set box_y0 [expr {min($box_y0, $sink_y)}]
  set box_x1 [expr {max($box_x1, $sink_x)}]
  set box_y1 [expr {max($box_y1, $sink_y)}]
}
set gate_x [expr {($box_x0 + $box_x1) / 2 - [[$idle_gate getMaster] getWidth] / 2}]
set gate_y [expr {($box_y0 + $box_y1) / 2}]
$idle_gate setLocation $gate_x $gate_y
$enable_flop setLocation [expr {$gate_x + [[$idle_gate getMaster] getWidth]}] $gate_y
set ::idle_group [list $::idle_enable_flop]
set x $gate_x
foreach stage {second first} {
  set flop ""
  foreach inst [$block getInsts] {
    if {[string match "u_core_rst_sync.$stage*" [$inst getName]] && [[$inst getMaster] isSequential]} {
      set flop $inst
    }
  }
  if {$flop eq ""} {
    utl::error FLW 954 "no core reset synchronizer flop u_core_rst_sync.$stage"
  }
  set x [expr {$x - [[$flop getMaster] getWidth]}]
  $flop setLocation $x $gate_y
  $flop setPlacementStatus PLACED
  lappend ::idle_group [$flop getName]
}
utl::report "[join $::idle_group {, }] placed beside the idle gate"

# Cells from these flops to the gate's enable
# The scan mux, the OR and the buffers between them were placed where the
# flops and the gate stood before. In the first tree of run 19 that left about
# 270 um of wire from the reset flop to the gate's enable, which missed the
# enable check by 48 ps. They go beside the gate too. Cells that only feed this
# path from a port, such as scan_mode's buffers, stay where they are.
set fanin {}
set pending [list [[$idle_gate findITerm ENA] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[[$driver getMaster] isSequential] || [dict exists $fanin [$driver getName]]} continue
    dict set fanin [$driver getName] 1
    if {[dict size $fanin] > 200} {
      utl::error FLW 955 "idle gate enable cone passes 200 cells at [$driver getName]"
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend pending [$input getNet]
      }
    }
  }
}
set path_cells {}
set pending {}
foreach name $::idle_group {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![dict exists $fanin $name] || [dict exists $path_cells $name]} continue
    dict set path_cells $name 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
if {[dict size $path_cells] == 0} {
  utl::error FLW 956 "no cells found between the idle gate's flops and its enable"
}
set row [[$idle_gate getMaster] getHeight]
foreach name [dict keys $path_cells] {
  set inst [$block findInst $name]
  $inst setLocation $gate_x [expr {$gate_y - $row}]
  $inst setPlacementStatus PLACED
}
utl::report "cells between them and the gate's enable placed beside it: [join [dict keys $path_cells] {, }]"
detailed_placement
