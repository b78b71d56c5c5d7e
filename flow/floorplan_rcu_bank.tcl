# rcu_bank outline and macro row

# The voxel macros stand in two facing pairs along the west edge, with the logic
# east of them above the pin group. Each pair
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

# Outline
# The macros stand the full height of the core, so the bank is as low as they
# allow. The top's outline is shaped by the regions beside the bank rows (see the
# top's floorplan), and a low bank leaves them the most width.
set core_area [expr {($cell_area + $macro_area) / $target_util}]
set core_height [snap_up [expr {$ram_height + 2 * $macro_halo}] 0.27]
# The outline is frozen with the RTL at 365 columns (a die of 159.84 x 92.34 um), which
# the sampling bar and the top's rows are built around; a netlist of another size
# fills the same outline
set core_width [expr {365 * $grid_x}]
puts [format "floorplan: %.3f um of core width at the target utilization, %.3f um frozen" \
  [snap_up [expr {$core_area / $core_height}] $grid_x] $core_width]
set east_logic [expr {$core_width - $macro_span - $macro_halo}]
if {$east_logic < $east_logic_min} {
  error [format "floorplan: %.2f um east of the macro row, %.1f needed" $east_logic $east_logic_min]
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "floorplan: core %.3f x %.3f um (%.0f um2), die %.3f x %.3f um" \
  $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height]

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
