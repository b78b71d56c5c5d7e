# A bad input for the ECO grid check: one VDD strap on the top supply layer moved by one pitch

read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set moved 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {$moved || [$box isVia] || [[$box getTechLayer] getName] ne "M6"} {
      continue
    }
    set layer [$box getTechLayer]
    set pitch [$layer getPitch]
    set shape [$box getWireShapeType]
    # Across its length, so that it stays a strap of the same size
    if {[$box getDX] < [$box getDY]} {
      set shifted [list [expr {[$box xMin] + $pitch}] [$box yMin] [expr {[$box xMax] + $pitch}] [$box yMax]]
    } else {
      set shifted [list [$box xMin] [expr {[$box yMin] + $pitch}] [$box xMax] [expr {[$box yMax] + $pitch}]]
    }
    puts "check-eco-grid-selftest: VDD strap on M6 at [$box xMin] [$box yMin] [$box xMax] [$box yMax] moved to $shifted"
    odb::dbSBox_create $swire $layer {*}$shifted $shape
    odb::dbSBox_destroy $box
    set moved 1
  }
}
if {!$moved} {
  puts "check-eco-grid-selftest: no VDD strap on M6 to move"
  exit 1
}
write_db $::env(BAD_DB)
