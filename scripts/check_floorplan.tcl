# Floorplan check of a placed database and the flow's settings against the plan

set level $::env(LEVEL)
set failures {}
set checked 0

proc fail {message} {
  global failures
  lappend failures $message
}

proc check {condition message} {
  global checked
  incr checked
  if {![uplevel 1 [list expr $condition]]} {
    fail $message
  }
}

proc finish {} {
  global level failures checked
  if {[llength $failures] > 0} {
    foreach failure $failures {
      puts "check-floorplan: FAIL $level $failure"
    }
    puts "check-floorplan: $level [llength $failures] failed of $checked checks"
    exit 1
  }
  puts "check-floorplan: $level PASS, $checked checks"
  exit 0
}

# An input the check cannot do without ends the run as a failure
proc stop {message} {
  fail $message
  finish
}

proc read_file {path} {
  if {![file readable $path]} {
    stop "no file $path"
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Plan targets
set plan [dict create \
  rcu_bank   {util 0.52 top_layer M6 supply_layer M6} \
  rcu_sample {util 0.58 top_layer M6 supply_layer M6} \
  rcu_top    {util 0 top_layer M7 supply_layer M7 aspect 1.6 spacing 0.024 region_density 0.6}]
set util_tolerance 0.03
set aspect_tolerance 0.01
set placed_util_max 0.80
set channel_max 12.0
set chain_length_max 400
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}
set response_order {rsp_valid rsp_ok rsp_sx* grd_valid grd_ok grd_x* grd_y* grd_z*}
set response_count 74
set request_patterns {req_* wr_* clk rst_n scan_*}

if {![dict exists $plan $level]} {
  stop "unknown level $level"
}
set target [dict get $plan $level]

# Flow settings
source flow/config_$level.tcl
check {$route_top_layer eq [dict get $target top_layer]} "settings: routing ends on $route_top_layer, plan [dict get $target top_layer]"
check {$supply_pin_layer eq [dict get $target supply_layer]} "settings: supply pins on $supply_pin_layer, plan [dict get $target supply_layer]"
check {$pin_hor_layers eq {M4 M6} && $pin_ver_layers eq {M5}} "settings: pin layers $pin_hor_layers / $pin_ver_layers, plan M4 M6 / M5"
if {$level ne "rcu_top"} {
  check {abs($target_util - [dict get $target util]) < 1e-6} "settings: utilization target $target_util, plan [dict get $target util]"
}
if {$level eq "rcu_bank"} {
  check {$macro_halo > 0} "settings: no macro keep-out"
}
if {$level eq "rcu_top"} {
  check {$top_channel <= $channel_max} "settings: channel $top_channel um over $channel_max"
  check {abs($bank_spacing - [dict get $target spacing]) < 1e-6} "settings: bank spacing $bank_spacing um, plan [dict get $target spacing]"
  check {abs($top_aspect - [dict get $target aspect]) < 1e-6} "settings: aspect $top_aspect, plan [dict get $target aspect]"
  check {$region_density_max <= [dict get $target region_density] + 1e-6} \
    "settings: region density limit $region_density_max, plan [dict get $target region_density]"
}

# The sampling partition takes its width and its response pins from the bank
if {$level eq "rcu_sample"} {
  set top_settings [interp create]
  $top_settings eval {source flow/config_rcu_top.tcl}
  set bank_spacing [$top_settings eval {set bank_spacing}]
  interp delete $top_settings
}

if {![file exists $::env(DB)]} {
  stop "no database $::env(DB)"
}
read_db $::env(DB)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}
proc to_dbu {value} {
  global dbu
  expr {round($value * $dbu)}
}

# Utilization
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed_util [expr {$placed_area / $core_area}]
puts [format "check-floorplan: %s core %.3f x %.3f um, placed utilization %.1f%%" $level [um [$core dx]] [um [$core dy]] [expr {100 * $placed_util}]]
if {$level ne "rcu_top"} {
  set cell_property [odb::dbDoubleProperty_find $block rcu_netlist_cell_area]
  set macro_property [odb::dbDoubleProperty_find $block rcu_netlist_macro_area]
  if {$cell_property eq "NULL" || $macro_property eq "NULL"} {
    fail "utilization: the database has no netlist area from the floorplan"
  } else {
    set start_util [expr {([$cell_property getValue] + [$macro_property getValue]) / $core_area}]
    puts [format "check-floorplan: %s starting utilization %.1f%%" $level [expr {100 * $start_util}]]
    check {abs($start_util - [dict get $target util]) <= $util_tolerance} \
      [format "utilization: starting %.1f%% against the plan's %.0f%%" [expr {100 * $start_util}] [expr {100 * [dict get $target util]}]]
  }
  check {$placed_util <= $placed_util_max} [format "utilization: placed %.1f%% over %.0f%%" [expr {100 * $placed_util}] [expr {100 * $placed_util_max}]]
}

# Macros: fixed, on the grid, apart from each other, keep-outs clear of cells
# The top's partitions reach the die's north and south edges, past its rows, so
# there they need only stay inside the die.
set grid [$tech getManufacturingGrid]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {![[$inst getMaster] isFiller]} {
    lappend cells $inst
  }
}
set keep_out [expr {$level eq "rcu_top" ? 0 : round($macro_halo * $dbu)}]
set bounds [expr {$level eq "rcu_top" ? $die : $core}]
set bounds_name [expr {$level eq "rcu_top" ? "die" : "core"}]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  check {[$macro isPlaced] && [$macro getPlacementStatus] in {FIRM LOCKED COVER}} "macro $name: not fixed in place"
  check {[$box xMin] >= [$bounds xMin] && [$box yMin] >= [$bounds yMin] && [$box xMax] <= [$bounds xMax] && [$box yMax] <= [$bounds yMax]} \
    "macro $name: outside the $bounds_name"
  lassign [$macro getOrigin] origin_x origin_y
  check {$origin_x % $grid == 0 && $origin_y % $grid == 0} "macro $name: origin off the manufacturing grid"
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && min([$box xMax], [$other_box xMax]) > max([$box xMin], [$other_box xMin]) &&
        min([$box yMax], [$other_box yMax]) > max([$box yMin], [$other_box yMin])} {
      fail "macro $name: overlaps [$other getName]"
    }
  }
}
set intruders 0
foreach cell $cells {
  set cell_box [$cell getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell_box xMax] > [$box xMin] - $keep_out && [$cell_box xMin] < [$box xMax] + $keep_out &&
        [$cell_box yMax] > [$box yMin] - $keep_out && [$cell_box yMin] < [$box yMax] + $keep_out} {
      incr intruders
      if {$intruders <= 5} {
        fail "keep-out: [$cell getName] inside the keep-out of [$macro getName]"
      }
    }
  }
}
incr checked
if {$intruders > 5} {
  fail "keep-out: [expr {$intruders - 5}] more cells inside keep-outs"
}

# Signal pins of a macro on the level's tracks
# M4 and M6 pins are checked against the block's own track grids. A partition's
# M5 pins must also meet the top's M5 tracks, which start 0.012 um from the die's
# west edge at a pitch of 0.048 um.
set m5_offset [to_dbu 0.012]
set m5_pitch [to_dbu 0.048]
proc track_offset {layer_name} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  set origins [$grid getGridY]
  list [lindex $origins 0] [expr {[lindex $origins 1] - [lindex $origins 0]}]
}
foreach layer_name {M4 M6} {
  set tracks($layer_name) [track_offset $layer_name]
}
foreach macro $macros {
  set off_track 0
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer shape
      set layer_name [$layer getName]
      if {$layer_name in {M4 M6}} {
        lassign $tracks($layer_name) start pitch
        set center [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {($center - $start) % $pitch != 0} {
          incr off_track
        }
      } elseif {$layer_name eq "M5" && $level eq "rcu_top"} {
        set center [expr {([$shape xMin] + [$shape xMax]) / 2 - [$die xMin]}]
        if {($center - $m5_offset) % $m5_pitch != 0} {
          incr off_track
        }
      }
    }
  }
  check {$off_track == 0} "macro [$macro getName]: $off_track signal pin shapes off the level's tracks"
}

# Macro row of the bank
proc find_macro {pattern} {
  global macros
  foreach macro $macros {
    if {[string match $pattern [$macro getName]]} {
      return $macro
    }
  }
  return ""
}
if {$level eq "rcu_bank"} {
  check {[llength $macros] == 5} "macro row: [llength $macros] macros, plan 5"
  set row {*even_low* MY *even_high* R0 *index* MY *odd_low* MY *odd_high* R0}
  set previous ""
  foreach {pattern orientation} $row {
    set macro [find_macro $pattern]
    if {$macro eq ""} {
      fail "macro $pattern: missing"
      continue
    }
    check {[$macro getOrient] eq $orientation} "macro [$macro getName]: $orientation expected, found [$macro getOrient]"
    check {[[$macro getBBox] yMin] == [$core yMin]} "macro [$macro getName]: not on the core's south edge"
    if {$previous ne ""} {
      check {[[$macro getBBox] xMin] > [[$previous getBBox] xMax]} "macro [$macro getName]: not east of [$previous getName]"
    }
    set previous $macro
  }
  set first [find_macro *even_low*]
  if {$first ne ""} {
    check {[[$first getBBox] xMin] - [$core xMin] <= $dbu} "macro [$first getName]: not on the core's west edge"
  }
  if {$previous ne ""} {
    puts [format "check-floorplan: %s logic east of the macro row %.3f um" $level \
      [um [expr {[$core xMax] - [[$previous getBBox] xMax] - $keep_out}]]]
  }
}

# Partitions of the top
if {$level eq "rcu_top"} {
  set layout {u_bank0 R0 u_bank1 MY u_bank2 MX u_bank3 R180 u_sample R0}
  foreach {name orientation} $layout {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      stop "partition $name: missing"
    }
    set part_box($name) [$inst getBBox]
    check {[$inst getOrient] eq $orientation} "partition $name: $orientation expected, found [$inst getOrient]"
  }
  set row_west [$part_box(u_bank0) xMin]
  set row_east [$part_box(u_bank1) xMax]
  set spacing [to_dbu $bank_spacing]

  # Rows and bar
  check {[$part_box(u_bank0) yMax] == [$die yMax] && [$part_box(u_bank1) yMax] == [$die yMax]} "partition u_bank0 and u_bank1: not flush with the die's north edge"
  check {[$part_box(u_bank2) yMin] == [$die yMin] && [$part_box(u_bank3) yMin] == [$die yMin]} "partition u_bank2 and u_bank3: not flush with the die's south edge"
  check {[$part_box(u_bank2) xMin] == $row_west && [$part_box(u_bank3) xMax] == $row_east} "partitions: the bank rows' ends are not aligned"
  foreach {west east} {u_bank0 u_bank1 u_bank2 u_bank3} {
    set gap [expr {[$part_box($east) xMin] - [$part_box($west) xMax]}]
    check {$gap == $spacing} [format "partition %s: %.3f um east of %s, plan %.3f" $east [um $gap] $west $bank_spacing]
  }
  check {[$part_box(u_sample) xMin] == $row_west && [$part_box(u_sample) xMax] == $row_east} \
    [format "partition u_sample: spans %.3f-%.3f um, the rows %.3f-%.3f" [um [$part_box(u_sample) xMin]] [um [$part_box(u_sample) xMax]] \
      [um $row_west] [um $row_east]]
  check {[$part_box(u_sample) yMin] >= max([$part_box(u_bank2) yMax], [$part_box(u_bank3) yMax]) &&
    [$part_box(u_sample) yMax] <= min([$part_box(u_bank0) yMin], [$part_box(u_bank1) yMin])} "partition u_sample: not between the bank rows"

  # Outline
  set aspect [expr {double([$die dx]) / [$die dy]}]
  puts [format "check-floorplan: %s die %.3f x %.3f um, aspect %.3f:1" $level [um [$die dx]] [um [$die dy]] $aspect]
  check {abs($aspect / [dict get $target aspect] - 1) <= $aspect_tolerance} \
    [format "outline: aspect %.3f:1, plan %.1f:1 within %.0f%%" $aspect [dict get $target aspect] [expr {100 * $aspect_tolerance}]]

  # Channels and gaps
  # Only the west and east regions, which hold the top's own logic, may be wider.
  set gaps [list \
    "north channel" [expr {min([$part_box(u_bank0) yMin], [$part_box(u_bank1) yMin]) - [$part_box(u_sample) yMax]}] \
    "south channel" [expr {[$part_box(u_sample) yMin] - max([$part_box(u_bank2) yMax], [$part_box(u_bank3) yMax])}] \
    "north row" [expr {[$part_box(u_bank1) xMin] - [$part_box(u_bank0) xMax]}] \
    "south row" [expr {[$part_box(u_bank3) xMin] - [$part_box(u_bank2) xMax]}] \
    "north edge" [expr {[$die yMax] - min([$part_box(u_bank0) yMax], [$part_box(u_bank1) yMax])}] \
    "south edge" [expr {max([$part_box(u_bank2) yMin], [$part_box(u_bank3) yMin]) - [$die yMin]}]]
  foreach {name width} $gaps {
    puts [format "check-floorplan: gap %s %.3f um" $name [um $width]]
    check {$width >= 0 && [um $width] <= $channel_max + 1e-6} [format "gap %s: %.3f um, at most %.1f" $name [um $width] $channel_max]
  }

  # Region density and channel contents
  set areas [list \
    "west region" [list [$die xMin] [$die yMin] $row_west [$die yMax]] \
    "east region" [list $row_east [$die yMin] [$die xMax] [$die yMax]] \
    "north channel" [list $row_west [$part_box(u_sample) yMax] $row_east [$part_box(u_bank0) yMin]] \
    "south channel" [list $row_west [$part_box(u_bank2) yMax] $row_east [$part_box(u_sample) yMin]]]
  foreach {name area} $areas {
    set cell_area($name) 0.0
    set repeater_area($name) 0.0
    set tap_area($name) 0.0
    set others($name) 0
    set row_area($name) 0.0
  }
  foreach cell $cells {
    set cell_box [$cell getBBox]
    set x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
    set y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]
    foreach {name area} $areas {
      lassign $area x1 y1 x2 y2
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        set size [expr {[um [$cell_box getDX]] * [um [$cell_box getDY]]}]
        set cell_area($name) [expr {$cell_area($name) + $size}]
        set master_name [[$cell getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master_name]} {
          set repeater_area($name) [expr {$repeater_area($name) + $size}]
        } elseif {[string match TAPCELL* $master_name]} {
          set tap_area($name) [expr {$tap_area($name) + $size}]
        } else {
          incr others($name)
        }
        break
      }
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach {name area} $areas {
      lassign $area x1 y1 x2 y2
      set width [expr {min([$row_box xMax], $x2) - max([$row_box xMin], $x1)}]
      set height [expr {min([$row_box yMax], $y2) - max([$row_box yMin], $y1)}]
      if {$width > 0 && $height > 0} {
        set row_area($name) [expr {$row_area($name) + [um $width] * [um $height]}]
      }
    }
  }
  foreach name {"west region" "east region"} {
    if {$row_area($name) <= 0} {
      fail "$name: no rows"
      continue
    }
    set density [expr {$cell_area($name) / $row_area($name)}]
    puts [format "check-floorplan: %s %.0f um2 of cells on %.0f um2 of rows, density %.1f%%" \
      $name $cell_area($name) $row_area($name) [expr {100 * $density}]]
    check {$density <= $region_density_max + 1e-9} \
      [format "%s: density %.1f%% over %.0f%%" $name [expr {100 * $density}] [expr {100 * $region_density_max}]]
  }
  foreach name {"north channel" "south channel"} {
    puts [format "check-floorplan: %s %.1f um2 of cells, %.1f um2 repeaters, %.1f um2 tap cells, %d other cells in %.1f um2" \
      $name $cell_area($name) $repeater_area($name) $tap_area($name) $others($name) \
      [expr {$cell_area($name) - $repeater_area($name) - $tap_area($name)}]]
  }
}

# Pin edges and layers
proc pin_rule {name} {
  global level
  switch $level {
    rcu_bank {
      set rules {* bottom M5 {}}
    }
    rcu_sample {
      set rules {bank0_* top M5 {} bank1_* top M5 {} bank2_* bottom M5 {} bank3_* bottom M5 {}
        tag_* left {M4 M6} {} smp_* left {M4 M6} {} clk left {M4 M6} {} rst_n left {M4 M6} {}
        scan_* left {M4 M6} {} hit_* right {M4 M6} {}}
    }
    rcu_top {
      set rules {ray_* left {M4 M6} {} result_* right {M4 M6} {}
        fill_* bottom M5 east clk_fill bottom M5 east rst_fill_n bottom M5 east
        clk top M5 west rst_n top M5 west scan_en top M5 west scan_* top M5 either}
    }
  }
  foreach {pattern side layers region} $rules {
    if {[string match $pattern $name]} {
      return [list $side $layers $region]
    }
  }
  return {}
}
if {$level eq "rcu_top"} {
  set spans [list west [list [$die xMin] $row_west] east [list $row_east [$die xMax]]]
}
set pin_count 0
set pin_boxes [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$supply} {
        check {$layer eq $supply_pin_layer} "supply pin $name: on $layer, plan $supply_pin_layer"
        continue
      }
      incr pin_count
      dict lappend pin_boxes $name [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      set rule [pin_rule $name]
      if {$rule eq ""} {
        fail "pin $name: no side in the plan"
        continue
      }
      lassign $rule side layers region
      switch $side {
        left   {set on_edge [expr {[$shape xMin] == [$die xMin]}]}
        right  {set on_edge [expr {[$shape xMax] == [$die xMax]}]}
        top    {set on_edge [expr {[$shape yMax] == [$die yMax]}]}
        bottom {set on_edge [expr {[$shape yMin] == [$die yMin]}]}
      }
      check {$on_edge} "pin $name: not on the $side edge"
      check {$layer in $layers} "pin $name: on $layer, plan $layers for the $side edge"
      if {$region eq "either"} {
        set inside 0
        foreach {span range} $spans {
          lassign $range low high
          if {[$shape xMin] >= $low && [$shape xMax] <= $high} {
            set inside 1
          }
        }
        check {$inside} "pin $name: outside both regions' parts of the $side edge"
      } elseif {$region ne ""} {
        lassign [dict get $spans $region] low high
        check {[$shape xMin] >= $low && [$shape xMax] <= $high} "pin $name: outside the $region region's part of the $side edge"
      }
      if {$level ne "rcu_top" && $layer eq "M5"} {
        set center [expr {([$shape xMin] + [$shape xMax]) / 2 - [$die xMin]}]
        check {($center - $m5_offset) % $m5_pitch == 0} [format "pin %s: x %.3f um off the top's M5 tracks" $name [um $center]]
      }
    }
  }
}
check {$pin_count > 0} "pins: none placed"

# Twice a pin's x centre, in database units, so that a half unit stays exact
proc pin_center2 {name} {
  global pin_boxes
  lassign [lindex [dict get $pin_boxes $name] 0] layer x1 y1 x2 y2
  expr {$x1 + $x2}
}

proc response_names {names} {
  global response_order
  set ordered {}
  foreach pattern $response_order {
    set group {}
    foreach name $names {
      if {[string match $pattern $name] && $name ni $ordered} {
        lappend group $name
      }
    }
    lappend ordered {*}[lsort -dictionary $group]
  }
  return $ordered
}

# The response pins' offsets from the bank's east die edge, as the bank's pin
# script wrote them, in the pins' order
proc read_response_offsets {} {
  set offsets {}
  foreach line [split [string trim [read_file build/rcu_bank/response_pins.txt]] "\n"] {
    if {![regexp {^(\S+) ([0-9]+\.[0-9]+)$} [string trim $line] -> name offset]} {
      stop "response offsets: unreadable line '$line' in build/rcu_bank/response_pins.txt"
    }
    lappend offsets $name $offset
  }
  return $offsets
}

# Bank pin group
# East to west: the requests, the write port, clock, reset and scan, then the
# responses in their fixed order.
set group_start_max 2.0
set group_gap_max 1.0
if {$level eq "rcu_bank"} {
  set pins {}
  dict for {name boxes} $pin_boxes {
    lappend pins [list $name [pin_center2 $name]]
  }
  set pins [lsort -integer -decreasing -index 1 $pins]
  set names [lmap pin $pins {lindex $pin 0}]
  set responses [response_names $names]
  check {[llength $responses] == $response_count} "pins: [llength $responses] response pins, plan $response_count"
  set request_count [expr {[llength $names] - [llength $responses]}]
  foreach name [lrange $names 0 $request_count-1] {
    set known 0
    foreach pattern $request_patterns {
      if {[string match $pattern $name]} {
        set known 1
      }
    }
    check {$known} "pins: $name among the requests, which it does not belong to"
  }
  set out_of_order 0
  for {set place 0} {$place < [llength $responses]} {incr place} {
    set name [lindex $names [expr {$request_count + $place}]]
    set planned [lsearch -exact $responses $name]
    if {$planned != $place} {
      incr out_of_order
      if {$out_of_order <= 5 && $planned < 0} {
        fail "pins: $name among the responses, [expr {$place + 1}] from their east end"
      } elseif {$out_of_order <= 5} {
        fail "pins: response pin $name out of order, [expr {$place + 1}] of the responses from the east, plan [expr {$planned + 1}]"
      }
    }
  }
  incr checked
  if {$out_of_order > 5} {
    fail "pins: [expr {$out_of_order - 5}] more response pins out of order"
  }

  # One group from the east end
  set start [expr {[$die xMax] - [lindex $pins 0 1] / 2.0}]
  set widest 0
  foreach east [lrange $pins 0 end-1] west [lrange $pins 1 end] {
    set widest [expr {max($widest, ([lindex $east 1] - [lindex $west 1]) / 2.0)}]
  }
  set span [expr {[$die xMax] - [lindex $pins end 1] / 2.0}]
  set first_response [expr {[$die xMax] - [lindex $pins $request_count 1] / 2.0}]
  puts [format "check-floorplan: %s pin group %.3f-%.3f um from the east edge, responses from %.3f, widest step %.3f um" \
    $level [um $start] [um $span] [um $first_response] [um $widest]]
  check {[um $start] <= $group_start_max} [format "pins: group starts %.3f um from the east edge, at most %.1f" [um $start] $group_start_max]
  check {[um $widest] <= $group_gap_max} [format "pins: group broken by a %.3f um step, at most %.1f" [um $widest] $group_gap_max]

  # Offsets written for the sampling partition
  set mismatched 0
  set written {}
  foreach {name offset} [read_response_offsets] {
    lappend written $name
    if {![dict exists $pin_boxes $name] || 2 * [$die xMax] - [pin_center2 $name] != 2 * [to_dbu $offset]} {
      incr mismatched
      if {$mismatched <= 5} {
        fail "response offsets: $name at $offset um in build/rcu_bank/response_pins.txt, not where the database has it"
      }
    }
  }
  check {$written eq $responses} "response offsets: build/rcu_bank/response_pins.txt lists other pins or another order than the database"
  check {$mismatched == 0} "response offsets: $mismatched pins differ from the database"
}

# Sampling bar against the bank
if {$level eq "rcu_sample"} {
  set outline [read_file build/rcu_bank/outline.txt]
  if {![regexp {die_width ([0-9.]+)} $outline -> bank_width]} {
    stop "bank outline: no die_width in build/rcu_bank/outline.txt"
  }
  set row_width [expr {2 * [to_dbu $bank_width] + [to_dbu $bank_spacing]}]
  check {[$die dx] == $row_width} [format "outline: %.3f um wide, a bank row %.3f" [um [$die dx]] [um $row_width]]

  set offsets [read_response_offsets]
  set missing 0
  set misplaced 0
  foreach {bank side} {bank0 west bank1 east bank2 west bank3 east} {
    foreach {name offset} $offsets {
      set pin ${bank}_$name
      if {![dict exists $pin_boxes $pin]} {
        incr missing
        continue
      }
      set x [expr {$side eq "west" ? [to_dbu $bank_width] - [to_dbu $offset] : [to_dbu $bank_width] + [to_dbu $bank_spacing] + [to_dbu $offset]}]
      if {[pin_center2 $pin] != 2 * ([$die xMin] + $x)} {
        incr misplaced
        if {$misplaced <= 5} {
          fail [format "pin %s: x %.3f um, opposite its bank pin %.3f" $pin [expr {[pin_center2 $pin] / 2.0 / $dbu}] [um $x]]
        }
      }
    }
  }
  set bank_pins [llength [lsearch -all [dict keys $pin_boxes] bank?_*]]
  check {$missing == 0} "pins: $missing response pins of the banks missing"
  check {$misplaced == 0} "pins: $misplaced response pins not opposite their bank pins"
  check {$bank_pins == 2 * [llength $offsets]} "pins: $bank_pins bank pins, [expr {[llength $offsets] / 2}] responses for each of 4 banks"
  puts "check-floorplan: $level response pins opposite the banks [expr {$bank_pins - $missing - $misplaced}]"
}

# Response pins facing the bar at the top
if {$level eq "rcu_top"} {
  proc m5_boxes {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      return {}
    }
    set boxes {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer shape
      if {[$layer getName] eq "M5"} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    return $boxes
  }
  set sample [$block findInst u_sample]
  set faced 0
  set unfaced 0
  foreach {bank row} {u_bank0 north u_bank1 north u_bank2 south u_bank3 south} {
    set inst [$block findInst $bank]
    set names [response_names [lmap mterm [[$inst getMaster] getMTerms] {$mterm getName}]]
    check {[llength $names] == $response_count} "partition $bank: [llength $names] response pins, plan $response_count"
    foreach name $names {
      set bar_pin [string range $bank 2 end]_$name
      set bank_boxes [m5_boxes $inst $name]
      set bar_boxes [m5_boxes $sample $bar_pin]
      if {[llength $bank_boxes] != 1 || [llength $bar_boxes] != 1} {
        incr unfaced
        if {$unfaced <= 5} {
          fail "facing: $bank/$name or u_sample/$bar_pin has no single M5 shape"
        }
        continue
      }
      lassign [lindex $bank_boxes 0] bx1 by1 bx2 by2
      lassign [lindex $bar_boxes 0] sx1 sy1 sx2 sy2
      if {$row eq "north"} {
        set edges [expr {$by1 == [$part_box($bank) yMin] && $sy2 == [$part_box(u_sample) yMax]}]
      } else {
        set edges [expr {$by2 == [$part_box($bank) yMax] && $sy1 == [$part_box(u_sample) yMin]}]
      }
      if {$bx1 + $bx2 != $sx1 + $sx2 || !$edges} {
        incr unfaced
        if {$unfaced <= 5 && !$edges} {
          fail "facing: $bank/$name or u_sample/$bar_pin not on the edges that face each other"
        } elseif {$unfaced <= 5} {
          fail [format "facing: %s/%s at x %.3f um, u_sample/%s at %.3f" $bank $name \
            [expr {($bx1 + $bx2) / 2.0 / $dbu}] $bar_pin [expr {($sx1 + $sx2) / 2.0 / $dbu}]]
        }
        continue
      }
      incr faced
    }
  }
  incr checked
  if {$unfaced > 5} {
    fail "facing: [expr {$unfaced - 5}] more response pins not facing the bar"
  }
  puts "check-floorplan: $level response pins facing the bar $faced"
}

# Routing layers: nothing of ours above the level's top layer
# Signal wires are read back through the DEF writer's layer names, since a
# placed database has none and the wire encoding has no shape list in Tcl.
proc signal_wire_layers {net} {
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL"} {
      lappend layers [$layer getName]
    }
  }
  lsort -unique $layers
}
set top_index [lsearch $layer_order $route_top_layer]
set above 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getType] eq "ROUTING" && [lsearch $layer_order [$layer getName]] > $top_index} {
        incr above
      }
    }
  }
  if {[$net getWire] ne "NULL"} {
    foreach layer [signal_wire_layers $net] {
      if {[lsearch $layer_order $layer] > $top_index} {
        incr above
      }
    }
  }
}
check {$above == 0} "routing: $above shapes above $route_top_layer"

# M7 reservation: minimum-width straps on tracks 3k and 3k+1, nothing near 3k+2
set m7 [$tech findLayer M7]
set m7_pitch [$m7 getPitchX]
set m7_width [$m7 getWidth]
set m7_first [expr {$m7_width / 2}]
set m7_shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m7} {
        lappend m7_shapes [list [$net getName] [$wire xMin] [$wire xMax]]
      }
    }
  }
  if {[$net getWire] ne "NULL" && "M7" in [signal_wire_layers $net]} {
    fail "M7: signal net [$net getName] routed on M7, which this check cannot yet place on tracks"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[$shape getTechLayer] eq $m7} {
        lappend m7_shapes [list [$bterm getName] [$shape xMin] [$shape xMax]]
      }
    }
  }
}
set misplaced 0
foreach item $m7_shapes {
  lassign $item owner low high
  set center [expr {($low + $high) / 2 - [$die xMin]}]
  set offset [expr {$center - $m7_first}]
  set track [expr {$offset / $m7_pitch}]
  if {$high - $low != $m7_width || $offset % $m7_pitch != 0 || $track % 3 == 2} {
    incr misplaced
    if {$misplaced <= 5} {
      fail [format "M7: %s has a shape at x %.3f-%.3f um off tracks 3k and 3k+1" $owner [um $low] [um $high]]
    }
  }
}
incr checked
if {$level eq "rcu_top"} {
  check {[llength $m7_shapes] > 0} "M7: no supply straps"
} else {
  check {[llength $m7_shapes] == 0} "M7: a partition has shapes on M7"
}
if {$misplaced > 5} {
  fail "M7: [expr {$misplaced - 5}] more shapes off tracks 3k and 3k+1"
}
puts "check-floorplan: $level M7 shapes [llength $m7_shapes]"

# Scan: every flop a scan flop, every SE and clock gate test pin on scan_en
# Repair may buffer scan_en, so the nets behind its buffers count as scan_en too
if {[$block findBTerm scan_en] eq "NULL"} {
  stop "scan: no scan_en port"
}
set scan_enable [list [[$block findBTerm scan_en] getNet]]
for {set index 0} {$index < [llength $scan_enable]} {incr index} {
  foreach iterm [[lindex $scan_enable $index] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend scan_enable [[$inst findITerm Y] getNet]
    }
  }
}
set plain 0
set loose 0
set flops 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match SDF* $name] || [string match ICG* $name]} {
    incr flops
    if {[[$inst findITerm SE] getNet] ni $scan_enable} {
      incr loose
    }
    if {[string match SDF* $name]} {
      lappend scan_flops $inst
    }
  } elseif {[$master isSequential] && ![$master isBlock]} {
    incr plain
    if {$plain <= 5} {
      fail "scan: [$inst getName] is a $name"
    }
  }
}
check {$plain == 0} "scan: $plain flops without scan"
check {$loose == 0} "scan: $loose scan or gate cells with SE off scan_en"
check {$level eq "rcu_top" || $flops > 0} "scan: no scan flops"
puts "check-floorplan: $level scan flops and gates $flops"

# Chains: flops of each clock domain over the domain's chain ports
# The scan stage's chain ports are read by running its chain port table alone,
# in a safe interpreter.
set scan_text [read_file flow/scan.tcl]
set start [string first "switch \$level" $scan_text]
set table ""
if {$start >= 0} {
  foreach line [split [string range $scan_text $start end] "\n"] {
    append table $line "\n"
    if {[info complete $table]} {
      break
    }
  }
}
set reader [interp create -safe]
if {$start < 0 || [catch {$reader eval [list set level $level]; $reader eval $table; $reader eval {set chain_ports}} chain_ports]} {
  set chain_ports ""
}
interp delete $reader
set readable [expr {$chain_ports ne "" && [llength $chain_ports] % 2 == 0}]
if {$readable} {
  dict for {port bits} $chain_ports {
    if {[llength $bits] == 0 || [llength [lsearch -all -not -regexp $bits {^[0-9]+$}]] > 0} {
      set readable 0
    }
  }
}
if {!$readable} {
  stop "chains: no chain ports for $level in flow/scan.tcl"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc clock_port {net} {
  global clock_of_net
  if {$net eq "NULL"} {
    return ""
  }
  if {[info exists clock_of_net($net)]} {
    return $clock_of_net($net)
  }
  set port ""
  set bterms [$net getBTerms]
  if {[llength $bterms]} {
    set port [[lindex $bterms 0] getName]
  } else {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set port [clock_port [[$inst findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set port [clock_port [[$inst findITerm A] getNet]]
      }
    }
  }
  set clock_of_net($net) $port
  return $port
}
set domains [dict create]
foreach inst $scan_flops {
  dict incr domains [clock_port [[$inst findITerm CLK] getNet]]
}
dict for {port count} $domains {
  if {![dict exists $chain_ports $port]} {
    fail "chains: $count scan flops clocked from '$port', which has no chain ports"
    continue
  }
  set chains [llength [dict get $chain_ports $port]]
  set length [expr {int(ceil(double($count) / $chains))}]
  puts "check-floorplan: $level chains on $port $chains, $count scan flops, $length a chain"
  check {$length <= $chain_length_max} "chains: $port has $count scan flops on $chains chains, $length a chain over $chain_length_max"
}

finish
