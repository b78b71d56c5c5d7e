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

# Plan targets
set plan [dict create \
  rcu_bank   {util 0.52 top_layer M6 supply_layer M6} \
  rcu_sample {util 0.58 top_layer M6 supply_layer M6} \
  rcu_top    {util 0 top_layer M7 supply_layer M7 aspect 1.6}]
set util_tolerance 0.03
set aspect_tolerance 0.01
set placed_util_max 0.80
set channel_max 12.0
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}

if {![dict exists $plan $level]} {
  puts "check-floorplan: FAIL unknown level $level"
  exit 1
}
set target [dict get $plan $level]

# Flow settings
source flow/config_$level.tcl
check {$route_top_layer eq [dict get $target top_layer]} "settings: routing ends on $route_top_layer, plan [dict get $target top_layer]"
check {$supply_pin_layer eq [dict get $target supply_layer]} "settings: supply pins on $supply_pin_layer, plan [dict get $target supply_layer]"
check {$pin_hor_layers eq {M4 M6} && $pin_ver_layers eq {M5}} "settings: pin layers $pin_hor_layers / $pin_ver_layers, plan M4 M6 / M5"
if {$level ne "rcu_bank"} {
  check {$top_channel <= $channel_max} "settings: channel $top_channel um over $channel_max"
}
if {$level ne "rcu_top"} {
  check {abs($target_util - [dict get $target util]) < 1e-6} "settings: utilization target $target_util, plan [dict get $target util]"
}
if {$level eq "rcu_bank"} {
  check {$macro_halo > 0} "settings: no macro keep-out"
}

if {![file exists $::env(DB)]} {
  puts "check-floorplan: FAIL no database $::env(DB)"
  exit 1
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

# Macros: inside the core, on the grid, apart from each other, keep-outs clear of cells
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
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  check {[$macro isPlaced] && [$macro getPlacementStatus] in {FIRM LOCKED COVER}} "macro $name: not fixed in place"
  check {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} "macro $name: outside the core"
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
foreach cell $cells {
  set cell_box [$cell getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell_box xMax] > [$box xMin] - $keep_out && [$cell_box xMin] < [$box xMax] + $keep_out &&
        [$cell_box yMax] > [$box yMin] - $keep_out && [$cell_box yMin] < [$box yMax] + $keep_out} {
      fail "keep-out: [$cell getName] inside the keep-out of [$macro getName]"
    }
  }
}
incr checked

# Signal pins of a macro on its tracks
proc track_offset {layer_name} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  set origins [$grid getGridY]
  list [lindex $origins 0] [expr {[lindex $origins 1] - [lindex $origins 0]}]
}
foreach macro $macros {
  set off_track 0
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [[$shape getTechLayer] getName]
        if {$layer ni {M4 M6}} {
          continue
        }
        lassign [track_offset $layer] start pitch
        set center [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set orient [$macro getOrient]
        set height [[$macro getMaster] getHeight]
        if {$orient in {MX R180}} {
          set center [expr {$height - $center}]
        }
        set y [expr {[lindex [$macro getLocation] 1] + $center}]
        if {($y - $start) % $pitch != 0} {
          incr off_track
        }
      }
    }
  }
  check {$off_track == 0} "macro [$macro getName]: $off_track signal pin shapes off the M4 and M6 tracks"
}

# Macro order and orientations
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
  set row {*even_low* MY *even_high* R0 *index* MY *odd_low* MY *odd_high* R0}
  set previous ""
  foreach {pattern orientation} $row {
    set macro [find_macro $pattern]
    if {$macro eq ""} {
      fail "macro $pattern: missing"
      continue
    }
    check {[$macro getOrient] eq $orientation} "macro [$macro getName]: $orientation expected, found [$macro getOrient]"
    check {[[$macro getBBox] yMin] == [[[find_macro *even_low*] getBBox] yMin]} "macro [$macro getName]: not in one row with the others"
    if {$previous ne ""} {
      check {[[$macro getBBox] xMin] > [[$previous getBBox] xMax]} "macro [$macro getName]: not east of [$previous getName]"
    }
    set previous $macro
  }
  set first [find_macro *even_low*]
  if {$first ne ""} {
    check {[[$first getBBox] xMin] - [$core xMin] <= $dbu} "macro [$first getName]: not on the core's west edge"
  }
}
if {$level eq "rcu_top"} {
  set quadrants {u_bank0 R0 west north u_bank1 MY east north u_bank2 MX west south u_bank3 R180 east south}
  set sample [$block findInst u_sample]
  foreach {name orientation side half} $quadrants {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "partition $name: missing"
      continue
    }
    set box [$inst getBBox]
    check {[$inst getOrient] eq $orientation} "partition $name: $orientation expected, found [$inst getOrient]"
    set west [expr {[$box xMax] <= [[$sample getBBox] xMin]}]
    set north [expr {[$box yMin] >= ([$die yMin] + [$die yMax]) / 2}]
    check {$west == ($side eq "west") && $north == ($half eq "north")} "partition $name: not in the $half-$side corner"
  }
  check {[$sample getOrient] eq "R0"} "partition u_sample: R0 expected"
  set sample_box [$sample getBBox]
  foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
    set box [[$block findInst $name] getBBox]
    check {[$sample_box yMin] <= [$box yMin] + $dbu || [$sample_box yMax] >= [$box yMax] - $dbu} "partition u_sample: not as tall as the bank rows"
  }

  # Outline
  set aspect [expr {double([$die dx]) / [$die dy]}]
  puts [format "check-floorplan: %s die %.3f x %.3f um, aspect %.3f:1" $level [um [$die dx]] [um [$die dy]] $aspect]
  check {abs($aspect / [dict get $target aspect] - 1) <= $aspect_tolerance} \
    [format "outline: aspect %.3f:1, plan %.1f:1 within %.0f%%" $aspect [dict get $target aspect] [expr {100 * $aspect_tolerance}]]

  # Channels between partitions and along the die's edges
  set bank0 [[$block findInst u_bank0] getBBox]
  set bank1 [[$block findInst u_bank1] getBBox]
  set bank2 [[$block findInst u_bank2] getBBox]
  set bank3 [[$block findInst u_bank3] getBBox]
  set channels [list \
    "west of u_sample" [expr {[$sample_box xMin] - max([$bank0 xMax], [$bank2 xMax])}] \
    "east of u_sample" [expr {min([$bank1 xMin], [$bank3 xMin]) - [$sample_box xMax]}] \
    "west middle" [expr {[$bank0 yMin] - [$bank2 yMax]}] \
    "east middle" [expr {[$bank1 yMin] - [$bank3 yMax]}] \
    "north" [expr {[$die yMax] - max([$bank0 yMax], [$bank1 yMax], [$sample_box yMax])}] \
    "south" [expr {min([$bank2 yMin], [$bank3 yMin], [$sample_box yMin]) - [$die yMin]}] \
    "west edge" [expr {min([$bank0 xMin], [$bank2 xMin]) - [$die xMin]}] \
    "east edge" [expr {[$die xMax] - max([$bank1 xMax], [$bank3 xMax])}]]
  foreach {name width} $channels {
    puts [format "check-floorplan: channel %s %.3f um" $name [um $width]]
    check {$width >= 0 && [um $width] <= $channel_max + 1e-6} [format "channel %s: %.3f um, at most %.1f" $name [um $width] $channel_max]
  }
}

# Pin sides and layers
proc pin_rule {name} {
  global level
  switch $level {
    rcu_bank {
      if {[string match rsp_* $name] || [string match grd_* $name]} {
        return {right north}
      }
      return {right south}
    }
    rcu_sample {
      foreach {pattern side band} {bank0_* left north bank2_* left south bank1_* right north bank3_* right south
        tag_* left middle smp_* left middle hit_* right middle clk top any rst_n top any scan_* top any} {
        if {[string match $pattern $name]} {
          return [list $side $band]
        }
      }
    }
    rcu_top {
      foreach {pattern side band} {ray_* left middle result_* right middle fill_* bottom any clk_fill bottom any
        rst_fill_n bottom any clk top any rst_n top any scan_* top any} {
        if {[string match $pattern $name]} {
          return [list $side $band]
        }
      }
    }
  }
  return {}
}
set bank_height 0
# The bank's responses leave within 10 um of its north end and everything else
# enters within 20 um of its south end, next to the top's middle channel
if {$level eq "rcu_bank"} {
  set bands [list north [list [expr {[$die yMax] - 10 * $dbu}] [$die yMax]] south [list 0 [expr {20 * $dbu}]]]
}
if {$level eq "rcu_sample"} {
  set outline [open build/rcu_bank/outline.txt]
  set bank_height [expr {round([lindex [regexp -inline {die_height ([0-9.]+)} [read $outline]] 1] * $dbu)}]
  close $outline
  set bands [list north [list [expr {[$die yMax] - $bank_height}] [$die yMax]] south [list 0 $bank_height] \
    middle [list $bank_height [expr {[$die yMax] - $bank_height}]] any [list 0 [$die yMax]]]
}
if {$level eq "rcu_top"} {
  set bands [list middle [list [$bank2 yMax] [$bank0 yMin]] any [list 0 [$die yMax]]]
}
set pin_count 0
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
      set rule [pin_rule $name]
      if {$rule eq ""} {
        fail "pin $name: no side in the plan"
        continue
      }
      lassign $rule side band
      switch $side {
        left   {set on_edge [expr {[$shape xMin] == [$die xMin]}]}
        right  {set on_edge [expr {[$shape xMax] == [$die xMax]}]}
        top    {set on_edge [expr {[$shape yMax] == [$die yMax]}]}
        bottom {set on_edge [expr {[$shape yMin] == [$die yMin]}]}
      }
      check {$on_edge} "pin $name: not on the $side edge"
      set layers [expr {$side in {left right} ? {M4 M6} : {M5}}]
      check {$layer in $layers} "pin $name: on $layer, plan $layers for the $side edge"
      if {$band ne "" && $band ne "any" && $side in {left right}} {
        lassign [dict get $bands $band] low high
        check {[$shape yMin] >= $low && [$shape yMax] <= $high} "pin $name: outside the $band band of the $side edge"
      }
    }
  }
}
check {$pin_count > 0} "pins: none placed"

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
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match SDF* $name] || [string match ICG* $name]} {
    incr flops
    if {[[$inst findITerm SE] getNet] ni $scan_enable} {
      incr loose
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

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "check-floorplan: FAIL $level $failure"
  }
  puts "check-floorplan: $level [llength $failures] failed of $checked checks"
  exit 1
}
puts "check-floorplan: $level PASS, $checked checks"
exit 0
