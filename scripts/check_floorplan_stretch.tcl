# A bad input for the floorplan check: the top database with its die 3% wider
read_db $::env(DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {round([$die dx] * 1.03)}]
set stretched [odb::Rect]
$stretched init [$die xMin] [$die yMin] [expr {[$die xMin] + $width}] [$die yMax]
$block setDieArea $stretched
puts "stretched the die to [expr {$width / 1e3}] x [expr {[$die dy] / 1e3}] um"
write_db $::env(BAD_DB)
