# A bad input for the target check: the top with an M7 wire, an M6-M7 via and an M7 patch on reserved tracks

read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set via [$tech findVia VIA67]
lassign [[$block findTrackGrid $m7] getGridPatternX 0] origin count pitch

proc encoder_for {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set wire [odb::dbWire_create $net]
  }
  set encoder [odb::dbWireEncoder]
  $encoder append $wire
  return $encoder
}

# A signal wire along track 302
set x [expr {$origin + 302 * $pitch}]
set encoder [encoder_for ray_ready]
$encoder newPath $m7 ROUTED
$encoder addPoint $x 20000
$encoder addPoint $x 30000
$encoder end
puts "planted an M7 wire on track 302 at x $x"

# An M6 wire ending in a via up to M7 on track 305
set x [expr {$origin + 305 * $pitch}]
set encoder [encoder_for ray_valid]
$encoder newPath $m6 ROUTED
$encoder addPoint [expr {$x - 200}] 40000
$encoder addPoint $x 40000
$encoder addTechVia $via
$encoder end
puts "planted a VIA67 on track 305 at x $x"

# A wire on track 306 (a free track) with a router's patch that reaches track 308
set x [expr {$origin + 306 * $pitch}]
set encoder [encoder_for ray_data\[0\]]
$encoder newPath $m7 ROUTED
$encoder addPoint $x 50000
$encoder addPoint $x 50400
$encoder addRect -16 -100 [expr {2 * $pitch + 16}] 100
$encoder end
puts "planted an M7 patch from track 306 to track 308 at x $x"

write_db $::env(BAD_DB)
