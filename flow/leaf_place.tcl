# Leaf clock buffers beside their flops
# The global router keeps only non-leaf clock nets on the clock layers (M4 to
# M7), so a leaf net runs on M2 and M3 like a signal. The tree builder sometimes
# leaves a leaf buffer tens of microns from the flops it drives (run 14: four
# leaves behind lane 4's constant word gates, 35 um away, 87 ps of slew at TT).
# A leaf driver further than LEAF_MAX_OFFSET_UM from the centre of its sinks
# moves there, with the builder's dummy loads on the same net, and detailed
# placement legalizes them; the longer wire then lies on the net above, on the
# clock layers.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit [expr {$::env(LEAF_MAX_OFFSET_UM) * $dbu}]

# Centre of a leaf net's flops, or nothing for a net that also clocks a buffer,
# a gate or an SRAM (whose buffers stand by their branch driver, post_cts_hang.tcl)
proc leaf_centre {net} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^clkload} [$inst getName]]} continue
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]
        || [string match ICG* [[$inst getMaster] getName]]} {
      return {}
    }
    lassign [$iterm getAvgXY] found px py
    if {!$found} {
      set box [$inst getBBox]
      set px [expr {([$box xMin] + [$box xMax]) / 2}]
      set py [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    incr x $px
    incr y $py
    incr count
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}] $count]
}

set moved 0
set worst 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} continue
  set master [$driver getMaster]
  if {![regexp {^(BUF|INV|HB)} [$master getName]]} continue
  set centre [leaf_centre $net]
  if {$centre eq {}} continue
  lassign $centre cx cy sinks
  set box [$driver getBBox]
  set dx [expr {abs(([$box xMin] + [$box xMax]) / 2 - $cx)}]
  set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $cy)}]
  set offset [expr {$dx + $dy}]
  if {$offset > $worst} {
    set worst $offset
  }
  if {$offset <= $limit} continue
  set x [expr {$cx - [$master getWidth] / 2}]
  $driver setLocation $x $cy
  $driver setPlacementStatus PLACED
  # Dummy loads on the same net go along, so the wire doesn't stretch back.
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {$load eq $driver || ![$iterm isInputSignal]} continue
    if {![regexp {^clkload} [$load getName]]} continue
    $load setLocation [expr {$x + [$master getWidth]}] $cy
    $load setPlacementStatus PLACED
  }
  utl::report [format "leaf driver %s moved %.1f um to its %d sinks" [$driver getName] \
    [expr {double($offset) / $dbu}] $sinks]
  incr moved
}
utl::report [format "leaf drivers moved: %d (largest offset before %.1f um, limit %.1f um)" \
  $moved [expr {double($worst) / $dbu}] $::env(LEAF_MAX_OFFSET_UM)]
detailed_placement
