# rcu_sample outline: a bar between the bank rows, as wide as a row

set outline [open build/rcu_bank/outline.txt]
set bank_width [lindex [regexp -inline {die_width ([0-9.]+)} [read $outline]] 1]
close $outline
lassign [level_settings rcu_top {bank_spacing}] bank_spacing

set die_width [expr {2 * $bank_width + $bank_spacing}]
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [snap_up [expr {$cell_area / $target_util / $core_width}] 0.27]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "floorplan: core %.3f x %.3f um (%.0f um2), die %.3f x %.3f um" \
  $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
make_level_tracks
