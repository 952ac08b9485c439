# SRAM column plan shared by pin and macro placement

# Lanes go in groups of two, west to east. Each group is two SRAM columns facing
# each other across a channel of MACRO_CHANNEL um. The west column holds lane 2g's
# key SRAM at the north edge over lane 2g+1's page SRAM at the south edge, and is
# mirrored (MY) so its pins face the channel. The east column holds lane 2g's page
# SRAM at north over lane 2g+1's key SRAM at south. An odd last lane fills only the
# north slots of its group.

set ::key_master fakeram_256x128
set ::page_master fakeram_256x64

proc lane_srams {} {
  set block [ord::get_db_block]
  set lanes {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $::key_master} {
      set kind key
    } elseif {$master eq $::page_master} {
      set kind page
    } else {
      continue
    }
    if {![regexp {(?:u_lane_|lane\\?\[)([0-9]+)} [$inst getName] -> lane]} {
      utl::error FLW 910 "SRAM [$inst getName] belongs to no lane"
    }
    if {[dict exists $lanes $lane $kind]} {
      utl::error FLW 911 "lane $lane has two $kind SRAMs"
    }
    dict set lanes $lane $kind $inst
  }
  set count [dict size $lanes]
  if {$count < 4 || $count > 7} {
    utl::error FLW 912 "plan covers 4 to 7 lanes, found $count"
  }
  for {set lane 0} {$lane < $count} {incr lane} {
    if {![dict exists $lanes $lane key] || ![dict exists $lanes $lane page]} {
      utl::error FLW 913 "lane $lane lacks a key or a page SRAM"
    }
  }
  return $lanes
}

# Group origins (um) along the core: equal gaps west of, between and east of the groups
proc macro_groups {lane_count} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_x0 [expr {double([$core xMin]) / $dbu}]
  set core_width [expr {double([$core dx]) / $dbu}]
  set column_width [expr {double([[[ord::get_db] findMaster $::key_master] getWidth]) / $dbu}]
  set group_width [expr {2 * $column_width + $::env(MACRO_CHANNEL)}]
  set groups [expr {($lane_count + 1) / 2}]
  set gap [expr {($core_width - $groups * $group_width) / ($groups + 1)}]
  if {$gap < 5.0} {
    utl::error FLW 914 [format "core %.1f um wide leaves %.1f um gaps between SRAM groups" $core_width $gap]
  }
  set origins {}
  for {set group 0} {$group < $groups} {incr group} {
    lappend origins [expr {$core_x0 + $gap + $group * ($group_width + $gap)}]
  }
  return [dict create origins $origins gap $gap column $column_width width $group_width]
}
