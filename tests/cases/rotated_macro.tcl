# Deliberately bad input for check_floorplan: the placed design with its first SRAM
# turned by 90 degrees, written to BAD_ODB

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus LOCKED
    puts "rotated [$inst getName] to R90"
    break
  }
}
write_db $::env(BAD_ODB)
