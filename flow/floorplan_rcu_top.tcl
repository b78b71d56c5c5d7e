# rcu_top outline: banks in the corners, the sampling column between them,
# and channels of at most one channel width between and around them

proc read_outline {level} {
  set file [open build/$level/outline.txt]
  set text [read $file]
  close $file
  list [lindex [regexp -inline {die_width ([0-9.]+)} $text] 1] [lindex [regexp -inline {die_height ([0-9.]+)} $text] 1]
}
lassign [read_outline rcu_bank] bank_width bank_height
lassign [read_outline rcu_sample] sample_width sample_height

# Rows of banks
# A partition's M4 and M6 pins lie on tracks of offset 0.012 and pitches 0.048
# and 0.064, so an R0 or MY copy sits on a multiple of 0.192 in y, and an MX or
# R180 copy has its top edge at 0.024 above such a multiple.
# place_macro may move a copy up by one period to put its pins on track, so
# the channels are aimed a little under their limit.
set track_period 0.192
set channel [expr {$top_channel - 0.2}]
set south_row [expr {floor(($channel + $bank_height - 0.024) / $track_period) * $track_period + 0.024 - $bank_height}]
set north_row [snap [expr {$south_row + $bank_height + $channel}] $track_period]
set sample_row [snap $south_row $track_period]
set sample_x [snap [expr {$bank_width + $channel}] 0.048]
set east_x [snap [expr {$sample_x + $sample_width + $channel}] 0.048]

set die_width [snap_up [expr {$east_x + $bank_width}] 0.054]
set top_edge [expr {max($north_row + $bank_height, $sample_row + $sample_height)}]
set die_height [snap [expr {$top_edge + $channel}] 0.27]
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_margin_y $die_width [expr {$die_height - $core_margin_y}]]
make_level_tracks

set placements [list \
  u_bank0 0 $north_row R0 \
  u_bank1 $east_x $north_row MY \
  u_bank2 0 $south_row MX \
  u_bank3 $east_x $south_row R180 \
  u_sample $sample_x $sample_row R0]
foreach {name x y orientation} $placements {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}
