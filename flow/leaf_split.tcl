# Wide leaf nets split in two
# The builder's sink clustering can leave a cluster spread far wider than the
# diameter it was given (run 24: 20 flops of three merge nodes over 111 um under
# one leaf buffer, 64 ps of slew at TT against sign-off's 60 ps). A leaf net whose
# flops span more than LEAF_MAX_SPAN_UM (half perimeter of their bounding box) is
# cut at the widest gap along its longer side, and the far part gets a copy of
# the leaf buffer fed from the same net, so the level count of the tree stays
# the same. Parts are cut again until each fits. leaf_place.tcl then puts every
# leaf driver at the centre of its flops.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set span_limit [expr {$::env(LEAF_MAX_SPAN_UM) * $dbu}]

proc sink_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

proc points_span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list [expr {$width + $height}] $width $height]
}

# Parts of a point list, each within the limit
proc split_points {points limit} {
  lassign [points_span $points] span width height
  if {$span <= $limit || [llength $points] < 2} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set cut 1
  set widest -1
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  return [concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
    [split_points [lrange $sorted $cut end] $limit]]
}

# Leaf nets: driven by a buffer, loading flops only (the builder's dummy loads aside)
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set points {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^clkload} [$inst getName]]} continue
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      set leaf 0
      break
    }
    lappend points [sink_point $iterm]
  }
  if {!$leaf || $driver eq "" || [llength $points] == 0} continue
  if {![string match BUF* [[$driver getMaster] getName]]} continue
  lappend leaves [list $net $driver $points]
}
if {[llength $leaves] == 0} {
  utl::error FLW 957 "no leaf clock nets found"
}

set split 0
set added 0
set widest 0
foreach leaf $leaves {
  lassign $leaf net driver points
  set span [lindex [points_span $points] 0]
  set widest [expr {max($widest, $span)}]
  if {$span <= $span_limit} continue
  set parts [split_points $points $span_limit]
  set input_net [[$driver findITerm A] getNet]
  set master [$driver getMaster]
  # The part with the most flops stays on the original buffer.
  set parts [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $parts]
  set index 0
  foreach part [lrange $parts 1 end] {
    incr index
    set name "[$driver getName]_split_$index"
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "[$net getName]_split_$index"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output
    set x 0
    set y 0
    foreach point $part {
      lassign $point px py iterm
      $iterm disconnect
      $iterm connect $output
      incr x $px
      incr y $py
    }
    $buffer setLocation [expr {$x / [llength $part] - [$master getWidth] / 2}] [expr {$y / [llength $part]}]
    $buffer setPlacementStatus PLACED
    incr added
  }
  utl::report [format "leaf net %s: %d flops over %.1f um, cut into %s flops" [$net getName] \
    [llength $points] [expr {double($span) / $dbu}] [join [lmap part $parts {llength $part}] " + "]]
  incr split
}
utl::report [format "leaf nets split: %d of %d, %d buffers added (widest %.1f um, limit %.1f um)" \
  $split [llength $leaves] $added [expr {double($widest) / $dbu}] $::env(LEAF_MAX_SPAN_UM)]
