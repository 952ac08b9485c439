# Pins by edge: index stream west on M4, skip list east on M4, the rest south on M5

source [file join [file dirname [info script]] macro_plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# Hooks run inside a proc, so what the procs below read is global
set ::pin_track 0.048
set ::pin_depth 0.192
set ::die_width $die_width

proc bus_bits {name} {
  set bits {}
  foreach port [get_ports -quiet $name] {
    lappend bits [get_full_name $port]
  }
  if {![llength $bits]} {
    utl::error FLW 920 "no port matches $name"
  }
  return [lsort -dictionary -decreasing $bits]
}

# Place pins along a side at the given centres (um along the edge)
proc place_side {side layer names centres} {
  foreach name $names centre $centres {
    switch $side {
      west  { set location [list 0 $centre];           set size [list $::pin_depth 0.024] }
      east  { set location [list $::die_width $centre];  set size [list $::pin_depth 0.024] }
      south { set location [list $centre 0];           set size [list 0.024 $::pin_depth] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}

# Centres for a row of pins around a middle point, step rounded to whole tracks
proc spread {count middle span max_step} {
  set step [expr {min($max_step, floor($span / max(1, $count) / $::pin_track) * $::pin_track)}]
  set first [expr {$middle - ($count - 1) * $step / 2.0}]
  set centres {}
  for {set i 0} {$i < $count} {incr i} {
    lappend centres [expr {$first + $i * $step}]
  }
  return $centres
}

# West: index stream, handshake in the middle of the data bits, where the loader's
# control sits
set index_bits [bus_bits {idx_tdata[*]}]
set half [expr {[llength $index_bits] / 2}]
set west_pins [concat [lrange $index_bits 0 [expr {$half - 1}]] idx_tready idx_tvalid idx_tlast \
  [lrange $index_bits $half end]]
place_side west M4 $west_pins \
  [lreverse [spread [llength $west_pins] [expr {$core_y0 + $core_height / 2}] $core_height 0.96]]

# East: skip list, handshake in the middle as well
set skip_bits [bus_bits {skip_tdata[*]}]
set half [expr {[llength $skip_bits] / 2}]
set east_pins [concat [lrange $skip_bits 0 [expr {$half - 1}]] skip_tready skip_tvalid skip_tlast \
  [lrange $skip_bits $half end]]
place_side east M4 $east_pins \
  [lreverse [spread [llength $east_pins] [expr {$core_y0 + $core_height / 2}] $core_height 1.92]]

# South: clocks and resets in the middle, scan controls beside them
set middle [expr {$die_width / 2}]
set south_pins {reg_rst_n reg_clk clk rst_n scan_en scan_mode}
set south_centres [spread 6 $middle 12.0 2.4]

# South: register port under the first gap between SRAM groups
set plan [macro_groups [dict size [lane_srams]]]
set first_gap [expr {[lindex [dict get $plan origins] 1] - [dict get $plan gap] / 2}]
set register_pins [concat reg_req reg_we reg_ack [bus_bits {reg_addr[*]}] \
  [bus_bits {reg_wdata[*]}] [bus_bits {reg_rdata[*]}]]
set register_centres [spread [llength $register_pins] $first_gap [dict get $plan gap] 0.48]
set register_east [expr {[lindex $register_centres end] + 0.96}]
lappend south_pins {*}$register_pins
lappend south_centres {*}$register_centres

# South: scan chains. Chains 0 to 14 (clk) spread over the width in order, chain 15
# (reg_clk) next to the register port. A pair that falls on the register port or
# the clock pins moves beside them.
set busy [list [list [expr {[lindex $register_centres 0] - 1.0}] [expr {$register_east + 2.0}]] \
  [list [expr {[lindex $south_centres 0] - 1.0}] [expr {[lindex $south_centres 5] + 1.0}]]]
for {set chain 0} {$chain < 15} {incr chain} {
  set x [expr {$core_x0 + ($chain + 0.5) * $core_width / 15}]
  foreach range $busy {
    lassign $range low high
    if {$x > $low - 1.0 && $x < $high + 1.0} {
      set x [expr {$x - $low < $high - $x ? $low - 1.0 : $high + 1.0}]
    }
  }
  lappend south_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
  lappend south_centres [expr {$x - 0.48}] [expr {$x + 0.48}]
}
lappend south_pins "scan_in\[15\]" "scan_out\[15\]"
lappend south_centres [expr {$register_east + 0.48}] [expr {$register_east + 1.44}]

# Keep south pins at least 0.48 um apart, pushing eastward in order
set order [lsort -real -indices $south_centres]
set previous -1e9
foreach index $order {
  set centre [expr {max([lindex $south_centres $index], $previous + 0.48)}]
  lset south_centres $index $centre
  set previous $centre
}
place_side south M5 $south_pins $south_centres

set unplaced {}
foreach port [$block getBTerms] {
  if {[$port getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$port getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 921 "pins without a place: $unplaced"
}
