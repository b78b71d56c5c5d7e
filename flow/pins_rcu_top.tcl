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

# Supply straps
# The pins are placed before the power grid, so the bands that its straps take at
# the edges are left out here, with 0.1 um each side: on the north and south edges
# the M5 pairs at 0.24 to 0.552 um, and on the west and east edges the M6 pairs at
# 0.369 to 1.041 um, every 5.4 um from the core's corner, which is the die's at the
# top (flow/pdn.tcl draws them from their widths, spacings and offsets). In top back
# end 9 the ports placed there stood on or beside the straps' ends, where the
# router could not clear them (fill ports at 356.6 um on the south edge). The
# placement stage stops if a port still lies that close to a strap of its layer.
proc strap_bands {edge length first last} {
  set bands {}
  for {set base 0.0} {$base + $first < $length} {set base [expr {$base + 5.4}]} {
    lappend bands -exclude [format "%s:%.3f-%.3f" $edge [expr {max(0.0, $base + $first - 0.1)}] \
      [expr {min($length, $base + $last + 0.1)}]]
  }
  return $bands
}
set die_height [expr {[[$block getDieArea] yMax] / 1e3}]
set excludes [concat \
  [strap_bands top $die_east 0.24 0.552] [strap_bands bottom $die_east 0.24 0.552] \
  [strap_bands left $die_height 0.369 1.041] [strap_bands right $die_height 0.369 1.041]]

# The pins take every second track of their layer: at every track the rays' pins
# stood in one 3 um group on the west edge, and the router left violations
# between them there.
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -corner_avoidance 1 \
  -min_distance 2 -min_distance_in_tracks {*}$excludes
