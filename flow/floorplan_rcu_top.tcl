# rcu_top outline: two bank rows with the sampling bar between them, the ray
# loop's region on the west edge and the fill path's and result queue's region
# on the east edge

proc read_outline {level} {
  set file [open build/$level/outline.txt]
  set text [read $file]
  close $file
  list [lindex [regexp -inline {die_width ([0-9.]+)} $text] 1] [lindex [regexp -inline {die_height ([0-9.]+)} $text] 1]
}
lassign [read_outline rcu_bank] bank_width bank_height
lassign [read_outline rcu_sample] bar_width bar_height

# Heights
# The south row stands on the die's south edge and the north row under its north
# edge, so the only channels are the two beside the bar. The bar's M4 and M6 pins
# lie on tracks of offset 0.012 and pitches 0.048 and 0.064, so it sits on a
# multiple of 0.192 in y. The channels are aimed 0.3 um under their limit, since
# that and the die's row grid can add up to 0.27 um.
set channel [expr {$top_channel - 0.3}]
set bar_y [snap_up [expr {$bank_height + $channel}] 0.192]
set die_height [snap_up [expr {$bar_y + $bar_height + $channel + $bank_height}] 0.27]
set north_y [expr {$die_height - $bank_height}]

# Widths
# The bank rows and the bar are equally wide. The outline's aspect gives the die's
# width, and what the rows leave goes to the two regions in proportion to the cell
# area that each holds. A bank's M5 pins are on the top's tracks (offset 0.012,
# pitch 0.048) when an R0 or MX copy starts on a multiple of 0.048, and an MY or
# R180 copy 0.024 after one, since the bank is a multiple of 0.048 wide. So the
# copies of a row stand 0.024 um apart.
set row_width [expr {2 * $bank_width + $bank_spacing}]
set die_width [snap [expr {$top_aspect * $die_height}] 0.054]
set side_width [expr {$die_width - $row_width}]
set west_width [snap [expr {$side_width * $west_cell_area / ($west_cell_area + $east_cell_area)}] 0.048]
set east_width [expr {$side_width - $west_width}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
set west_density [expr {$west_cell_area / ($west_width * $core_height)}]
set east_density [expr {$east_cell_area / ($east_width * $core_height)}]
puts [format "floorplan: die %.3f x %.3f um (%.3f:1), channels %.3f and %.3f um" $die_width $die_height \
  [expr {$die_width / $die_height}] [expr {$bar_y - $bank_height}] [expr {$north_y - $bar_y - $bar_height}]]
puts [format "floorplan: west region %.3f um wide at %.0f%%, east region %.3f um wide at %.0f%%" \
  $west_width [expr {100 * $west_density}] $east_width [expr {100 * $east_density}]]
if {max($west_density, $east_density) > $region_density_max} {
  error [format "floorplan: a region over %.0f%% of its rows" [expr {100 * $region_density_max}]]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_margin_y $die_width [expr {$die_height - $core_margin_y}]]
make_level_tracks

set east_x [expr {$west_width + $bank_width + $bank_spacing}]
set placements [list \
  u_bank0 $west_width $north_y R0 \
  u_bank1 $east_x $north_y MY \
  u_bank2 $west_width 0 MX \
  u_bank3 $east_x 0 R180 \
  u_sample $west_width $bar_y R0]
foreach {name x y orientation} $placements {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}
