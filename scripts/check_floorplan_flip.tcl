# A bad input for the floorplan check: the bank database with one voxel macro flipped
read_db build/rcu_bank/place.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match *even_low* [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    puts "flipped [$inst getName] to [$inst getOrient]"
  }
}
write_db build/scratch_phys/rcu_bank_flipped.odb
