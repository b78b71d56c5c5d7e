# rcu_top pins
# Rays enter on the west edge and results leave on the east edge. The fill
# stream enters on the south edge under the east region, where the fill path
# sits. Clock, reset and scan use the north edge over the west region, since
# the bank rows reach both the north and the south edge.

set block [ord::get_db_block]
set row_west [expr {[[[$block findInst u_bank0] getBBox] xMin] / 1e3}]
set row_east [expr {[[[$block findInst u_bank1] getBBox] xMax] / 1e3}]
set die_east [expr {[[$block getDieArea] xMax] / 1e3}]
set west_region [format "%.3f-%.3f" 1.0 [expr {$row_west - 1.0}]]
set east_region [format "%.3f-%.3f" [expr {$row_east + 1.0}] [expr {$die_east - 1.0}]]

set groups [list \
  {ray_*} left:* \
  {result_*} right:* \
  {fill_* clk_fill rst_fill_n} bottom:$east_region \
  {clk rst_n scan_*} top:$west_region]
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
