# rcu_top pins
# Rays and results use the middle channels on the west and east edges, and the
# fill stream the south edge east of the sampling column.

set block [ord::get_db_block]
set south_top [expr {[[[$block findInst u_bank2] getBBox] yMax] / 1e3}]
set north_bottom [expr {[[[$block findInst u_bank0] getBBox] yMin] / 1e3}]
set middle [format "%.3f-%.3f" [expr {$south_top + 0.5}] [expr {$north_bottom - 0.5}]]

# The fill logic sits in the south-east channel, east of the sampling column with
# the result queue, since the west channels are full with the ray loop. Its write
# data crosses the column once, to the west banks.
set fill_west [expr {[[[$block findInst u_sample] getBBox] xMax] / 1e3 + 2.0}]
set die_east [expr {[[$block getDieArea] xMax] / 1e3}]
set south_east [format "%.3f-%.3f" $fill_west $die_east]

set groups [list \
  {ray_*} left:$middle \
  {result_*} right:$middle \
  {fill_* clk_fill rst_fill_n} bottom:$south_east \
  {clk rst_n scan_*} top:*]
foreach {patterns region} $groups {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  set_io_pin_constraint -pin_names $names -region $region
}
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -corner_avoidance 1 \
  -min_distance 1 -min_distance_in_tracks
