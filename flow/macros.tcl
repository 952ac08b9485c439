# SRAM placement by lane group; see macro_plan.tcl

source [file join [file dirname [info script]] macro_plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set lanes [lane_srams]
set plan [macro_groups [dict size $lanes]]

# x on the site grid from the core edge, y on the M4 track pitch so that the
# SRAM pins land on tracks
set site_width 0.054
set track_pitch 0.048
proc snap {value step {origin 0.0}} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

dict for {lane srams} $lanes {
  set group [expr {$lane / 2}]
  set west_x [lindex [dict get $plan origins] $group]
  set east_x [expr {$west_x + [dict get $plan column] + $::env(MACRO_CHANNEL)}]
  foreach kind {key page} {
    set inst [dict get $srams $kind]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    set west [expr {($kind eq "key") == ($lane % 2 == 0)}]
    if {$west} {
      set x $west_x
      set orient MY
    } else {
      set x $east_x
      set orient R0
    }
    if {$lane % 2 == 0} {
      set y [expr {$core_y1 - $height}]
    } else {
      set y $core_y0
    }
    set x [snap $x $site_width $core_x0]
    set y [snap $y $track_pitch]
    log_cmd place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus LOCKED
  }
}

# Keep-out: tapcell cuts the rows MACRO_ROWS_HALO_X/Y around each SRAM, which keeps
# both placers out of that ring. An instance halo would push the flush SRAMs past
# the core in rtl_macro_placer's check (MPL-0006).
