# A bad input for the floorplan check: the bank database with one voxel macro flipped,
# one scan flop enabled through an inverter on scan_en and two response pins swapped
read_db $::env(DB)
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

# Response pins
# A pin's shape cannot be moved in place, so each pin is made again on the other's box.
set swapped {rsp_ok grd_ok}
foreach name $swapped {
  set bterm [$block findBTerm $name]
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set shape($name) [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBPin_destroy $bpin
}
foreach name $swapped other [lreverse $swapped] {
  set bpin [odb::dbBPin_create [$block findBTerm $name]]
  odb::dbBox_create $bpin {*}$shape($other)
  $bpin setPlacementStatus FIRM
  puts "moved $name to x [expr {([lindex $shape($other) 1] + [lindex $shape($other) 3]) / 2000.0}] um"
}
write_db $::env(BAD_DB)
