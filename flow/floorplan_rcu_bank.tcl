# rcu_bank outline and macro row

# The voxel macros stand in two facing pairs along the west edge. Each pair
# shares a channel wide enough for tapped rows, and the indirection macro, half
# as tall and with half the data pins, faces a narrower channel of its own
# between the pairs.
set ram_width 16.72
set ram_height 84.0
set grid_x 0.432
set channel [snap_up [expr {2 * $macro_halo + $channel_rows}] $grid_x]
set index_channel [snap_up [expr {2 * $macro_halo + $index_channel_rows}] $grid_x]
set gap [snap_up [expr {2 * $macro_halo}] $grid_x]
set macro_span [expr {5 * $ram_width + 2 * $channel + $index_channel + $gap + 4 * $grid_x}]

# Settings of the other levels, each read in an interpreter of its own
proc level_settings {level names} {
  set settings [interp create]
  $settings eval [list source $::flow_dir/config_$level.tcl]
  set values [lmap name $names {$settings eval [list set $name]}]
  interp delete $settings
  return $values
}
lassign [level_settings rcu_sample {target_util core_margin_x core_margin_y}] sample_util sample_margin_x sample_margin_y
lassign [level_settings rcu_top {top_channel}] top_channel

# Outline
# The bank's height sets the top's shape: two bank rows and the sampling column
# between them, which is as tall as both rows and their channel and as wide as
# its own area then needs. The top aims its channels 0.2 um under the limit.
# The height is found by bisection, since the top's width falls as it grows.
set core_area [expr {($cell_area + $macro_area) / $target_util}]
set sample_area [expr {[netlist_cell_area $::env(SAMPLE_NETLIST)] / $sample_util}]
set top_gap [expr {$top_channel - 0.2}]
proc top_shape {core_height} {
  global core_area sample_area core_margin_x core_margin_y sample_margin_x sample_margin_y top_channel top_gap
  set bank_width [expr {$core_area / $core_height + 2 * $core_margin_x}]
  set bank_height [expr {$core_height + 2 * $core_margin_y}]
  set sample_height [expr {2 * $bank_height + $top_channel}]
  set sample_width [expr {$sample_area / ($sample_height - 2 * $sample_margin_y) + 2 * $sample_margin_x}]
  set width [expr {2 * $bank_width + $sample_width + 2 * $top_gap}]
  set height [expr {max(2 * $bank_height + $top_gap, $sample_height) + 2 * $top_gap}]
  expr {$width / $height}
}
set low [expr {$ram_height + 2 * $macro_halo}]
set high [expr {$core_area / ($macro_span + $macro_halo)}]
if {[top_shape $low] < $top_aspect || [top_shape $high] > $top_aspect} {
  error [format "floorplan: no bank height between %.1f and %.1f um gives a %.2f:1 top" $low $high $top_aspect]
}
for {set step 0} {$step < 40} {incr step} {
  set middle [expr {($low + $high) / 2}]
  if {[top_shape $middle] > $top_aspect} {
    set low $middle
  } else {
    set high $middle
  }
}
set core_height [snap_up $low 0.27]
set core_width [snap_up [expr {$core_area / $core_height}] $grid_x]
set east_logic [expr {$core_width - $macro_span - $macro_halo}]
if {$east_logic < $east_logic_min} {
  error [format "floorplan: %.2f um east of the macro row, %.1f needed" $east_logic $east_logic_min]
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "floorplan: sampling column %.1f um2 at %.0f%%, top aimed at %.3f:1" \
  [expr {$sample_area * $sample_util}] [expr {100 * $sample_util}] [top_shape $core_height]]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
make_level_tracks

# Macro row, west to east
set macros {
  *even_low*  MY 0
  *even_high* R0 1
  *index*     MY 2
  *odd_low*   MY 3
  *odd_high*  R0 4
}
set offsets [list 0 [expr {$ram_width + $channel}] \
  [expr {2 * $ram_width + $channel + $gap}] \
  [expr {3 * $ram_width + $channel + $index_channel + $gap}] \
  [expr {4 * $ram_width + 2 * $channel + $index_channel + $gap}]]
foreach {pattern orientation slot} $macros {
  set matches [get_cells -filter "ref_name =~ fakeram_*" $pattern]
  if {[llength $matches] != 1} {
    error "floorplan: expected one macro matching $pattern, found [llength $matches]"
  }
  set name [get_full_name [lindex $matches 0]]
  set x [snap_up [expr {$core_margin_x + [lindex $offsets $slot]}] $grid_x]
  place_macro -macro_name $name -location [list $x $core_margin_y] -orientation $orientation
}

# Keep-outs
set halo [expr {round($macro_halo * 1000)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
