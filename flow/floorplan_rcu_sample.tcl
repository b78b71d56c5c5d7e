# rcu_sample outline: a column as tall as both bank rows and the channel between them

set outline [open build/rcu_bank/outline.txt]
set bank_height [lindex [regexp -inline {die_height ([0-9.]+)} [read $outline]] 1]
close $outline

set die_height [expr {2 * $bank_height + $top_channel}]
set core_height [snap [expr {$die_height - 2 * $core_margin_y}] 0.27]
set core_width [snap_up [expr {$cell_area / $target_util / $core_height}] 0.432]
set die_width [expr {$core_width + 2 * $core_margin_x}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
make_level_tracks
