# Power grid: M1/M2 rails, M5/M6 straps over cells and SRAMs, an M8/M9 mesh,
# and M7 only outside the bands kept free for buses crossing the block

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {double([$core dx]) / $dbu}]

# M7 bands
# A third of the M7 tracks stay free: one band at the start of every period across
# the core, as a routing obstruction from the south to the north edge of the die.
set m7 [$tech findLayer M7]
set m7_pitch [expr {double([$m7 getPitchX]) / $dbu}]
set band_count [expr {max(1, round($core_width / $::env(M7_BAND_PERIOD)))}]
set band_period [expr {floor($core_width / $band_count / $m7_pitch) * $m7_pitch}]
set band_width [expr {round($band_period / 3 / $m7_pitch) * $m7_pitch}]
for {set band 0} {$band < $band_count} {incr band} {
  set x0 [expr {[$core xMin] + round($band * $band_period * $dbu)}]
  set x1 [expr {$x0 + round($band_width * $dbu)}]
  odb::dbObstruction_create $block $m7 $x0 [$die yMin] $x1 [$die yMax]
}
utl::report [format "M7 bands: %d of %.2f um every %.2f um" $band_count $band_width $band_period]

# Global connections
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Standard cell grid, with the platform's rails and M5/M6 straps
define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {top} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}

# M7 straps in the middle of the free part of each band period
set m7_width 0.544
set m7_spacing 2.0
set free_width [expr {$band_period - $band_width}]
set m7_offset [expr {$band_width + ($free_width - 2 * $m7_width - $m7_spacing) / 2}]
add_pdn_stripe -grid {top} -layer {M7} -width $m7_width -spacing $m7_spacing \
  -pitch $band_period -offset $m7_offset

# M8/M9 mesh, each rail every 10 um
add_pdn_stripe -grid {top} -layer {M8} -width {1.6} -spacing {3.4} -pitch {10.0} -offset {2.0}
add_pdn_stripe -grid {top} -layer {M9} -width {1.6} -spacing {3.4} -pitch {10.0} -offset {2.0}

# pdngen's default cut arrays break the deck's via spacing above M6, so the
# M6-M7 and M8-M9 connections get an explicit cut pitch.
add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M6}
add_pdn_connect -grid {top} -layers {M6 M7} -cut_pitch {0.078}
add_pdn_connect -grid {top} -layers {M7 M8}
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch {0.114}

# SRAM supply pins (M4) join the M5 straps
define_pdn_grid -name {sram} -voltage_domains {CORE} -macro \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid {sram} -layers {M4 M5}
