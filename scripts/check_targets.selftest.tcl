# A bad input for the target check: the top with one signal wire on a reserved M7 track

read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set m7 [[[ord::get_db] getTech] findLayer M7]
lassign [[$block findTrackGrid $m7] getGridPatternX 0] origin count pitch
set x [expr {$origin + 302 * $pitch}]
set net [[$block findBTerm ray_ready] getNet]
set wire [$net getWire]
if {$wire eq "NULL"} {
  set wire [odb::dbWire_create $net]
}
set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath $m7 ROUTED
$encoder addPoint $x 20000
$encoder addPoint $x 30000
$encoder end
puts "planted an M7 wire of [$net getName] on track 302 at x $x"
write_db $::env(BAD_DB)
