# A bad input for the floorplan check: the bank database with one voxel macro flipped
# and one scan flop enabled through an inverter on scan_en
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

set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] selftest_se_inverter]
    set net [odb::dbNet_create $block selftest_se_inverted]
    [$inverter findITerm A] connect $scan_enable
    [$inverter findITerm Y] connect $net
    set pin [$inst findITerm SE]
    $pin disconnect
    $pin connect $net
    $inverter setLocation {*}[$inst getLocation]
    $inverter setPlacementStatus PLACED
    puts "inverted scan_en at [$inst getName]/SE"
    break
  }
}
write_db build/scratch_phys/rcu_bank_flipped.odb
