# Clock trunk along the channels (top level)
#
# Sourced by the clock tree stage where the level sets clock_trunk_step. The top's
# partitions block M1 to M6, and the tree's non-default rule keeps clock wires on M4
# to M6, so a clock wire can reach another area of the top only through a region or
# a channel. A tree built over the whole die ignores that: in top back end 11 the
# builder's root landed in the south channel, its feed from the clock port came
# through the north channel, and global routing took it round the sampling
# partition (61 fF, 322 ps on one stage), which put the registers' mean latency at
# 955 ps against the 651 ps that the stage had balanced to.
#
# So the register clock is split by area (west region, north channel, south channel,
# east region). Each area gets a tap buffer whose net holds that area's sinks, and
# the builder makes one tree per tap net, which stays inside its area. The taps are
# fed from a hub in the west region, near the clock port, by chains of buffers laid
# along paths that a router can follow: down the west region, then along a channel,
# then up or down the east region. A partition's clock pin is no sink of any tree:
# it gets a buffer of its own, fed from the chain of its area. After the trees are
# built, taps that come out early get delay buffers ahead of them (trunk_balance),
# a partition's tap counting the insertion delay that its timing view gives.
#
# On the first try the partitions' pins were sinks of the area trees. The builder
# then clocked u_sample's pin only 60 ps ahead of the top's registers, against its
# 344 ps of insertion delay, and scan_out[17] missed setup by 190 ps after the tree.

proc trunk_partitions {} {
  set parts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend parts $inst
    }
  }
  return $parts
}

# {xlo xhi ymid north_y south_y}: the partitions' west and east ends, the middle of
# the bar, and the centre line of the channel on each side of it (dbu)
proc trunk_geometry {bar_name} {
  set block [ord::get_db_block]
  set bar [[$block findInst $bar_name] getBBox]
  set xlo 1e12
  set xhi -1e12
  set north_top 1e12
  set south_bottom -1e12
  foreach inst [trunk_partitions] {
    set box [$inst getBBox]
    set xlo [expr {min($xlo, [$box xMin])}]
    set xhi [expr {max($xhi, [$box xMax])}]
    if {[$box yMin] >= [$bar yMax]} {
      set north_top [expr {min($north_top, [$box yMin])}]
    }
    if {[$box yMax] <= [$bar yMin]} {
      set south_bottom [expr {max($south_bottom, [$box yMax])}]
    }
  }
  if {$north_top == 1e12 || $south_bottom == -1e12} {
    error "clock trunk: no partition row north and south of $bar_name"
  }
  list [expr {int($xlo)}] [expr {int($xhi)}] [expr {([$bar yMin] + [$bar yMax]) / 2}] \
    [expr {([$bar yMax] + int($north_top)) / 2}] [expr {(int($south_bottom) + [$bar yMin]) / 2}]
}

proc trunk_area {x y geometry} {
  lassign $geometry xlo xhi ymid
  if {$x <= $xlo} {
    return west
  }
  if {$x >= $xhi} {
    return east
  }
  return [expr {$y >= $ymid ? "north" : "south"}]
}

# Buffers along a path of points (dbu), one every step, fed from net; returns the
# net at the path's end
proc trunk_chain {net points step master prefix} {
  global trunk_count
  set block [ord::get_db_block]
  set travelled 0
  set next_at $step
  lassign [lindex $points 0] x0 y0
  foreach point [lrange $points 1 end] {
    lassign $point x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$length > 0 && $next_at <= $travelled + $length} {
      set fraction [expr {double($next_at - $travelled) / $length}]
      set x [expr {round($x0 + $fraction * ($x1 - $x0))}]
      set y [expr {round($y0 + $fraction * ($y1 - $y0))}]
      set buffer [odb::dbInst_create $block $master ${prefix}_$trunk_count]
      set out [odb::dbNet_create $block ${prefix}_net_$trunk_count]
      $out setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net $out
      incr trunk_count
      incr next_at $step
    }
    incr travelled $length
    set x0 $x1
    set y0 $y1
  }
  return $net
}

# A tap buffer at x y that drives the given sinks ({iterm x y} each) from net in
proc trunk_tap {name in members x y} {
  global trunk_taps
  set block [ord::get_db_block]
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_R] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$tap findITerm A] connect $in
  [$tap findITerm Y] connect $net
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  foreach member $members {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $net
  }
  lappend trunk_taps $tap
  return $tap
}

# A partition's clock pin ({iterm x y}) on a tap of its own beside it, fed from net in
proc trunk_partition_tap {member in area} {
  lassign $member iterm x y
  set inst_name [[$iterm getInst] getName]
  # Beside the pin, outside the partition (legalization takes it to a row)
  set box [[$iterm getInst] getBBox]
  set x [expr {min(max($x, [$box xMin]), [$box xMax])}]
  if {$y >= [$box yMax] - 100} {
    set y [expr {[$box yMax] + 1000}]
  } elseif {$y <= [$box yMin] + 100} {
    set y [expr {[$box yMin] - 2000}]
  } elseif {$x <= [$box xMin] + 100} {
    set x [expr {[$box xMin] - 2000}]
  } else {
    set x [expr {[$box xMax] + 1000}]
  }
  trunk_tap clktap_$inst_name $in [list $member] $x $y
  puts [format "clock trunk: partition pin %s/clk on its own tap from the %s chain" $inst_name $area]
}

# Splits the sinks of the clock port's net into taps; returns the tap nets' names
proc trunk_build {port bar_name step} {
  global trunk_count trunk_taps
  set trunk_count 0
  set db [ord::get_db]
  set block [ord::get_db_block]
  set master [$db findMaster BUFx12_ASAP7_75t_R]
  set geometry [trunk_geometry $bar_name]
  lassign $geometry xlo xhi ymid north_y south_y
  set port_term [$block findBTerm $port]
  set root_net [$port_term getNet]

  # Sinks by area, at their pin; partitions' clock pins apart. A partition's pin
  # stands on its edge, so it counts as in a region if within 2 um of it.
  set sinks [dict create]
  set partition_pins [dict create]
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set margin [expr {2 * [$block getDbUnitsPerMicron]}]
      set area [trunk_area [expr {$x <= $xlo + $margin ? $xlo : ($x >= $xhi - $margin ? $xhi : $x)}] $y $geometry]
      dict lappend partition_pins $area [list $iterm $x $y]
      if {![dict exists $sinks $area]} {
        dict set sinks $area {}
      }
    } else {
      dict lappend sinks [trunk_area $x $y $geometry] [list $iterm $x $y]
    }
  }

  # Tap places: a region's tap at its sinks' centre, a channel's on its centre line
  set places [dict create]
  dict for {area members} $sinks {
    if {[llength $members] == 0 && [dict exists $partition_pins $area]} {
      set members [dict get $partition_pins $area]
    }
    set count [llength $members]
    set x [expr {round([tcl::mathop::+ {*}[lmap m $members {lindex $m 1}]] / double($count))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap m $members {lindex $m 2}]] / double($count))}]
    switch $area {
      west { set x [expr {min($x, $xlo - 3000)}] }
      east { set x [expr {max($x, $xhi + 3000)}] }
      north { set y $north_y }
      south { set y $south_y }
    }
    dict set places $area [list $x $y]
  }

  # Hub in the west region, level with the bar's middle, fed down the region from
  # the port
  set pin_box [[lindex [$port_term getBPins] 0] getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set hub_x [expr {[dict exists $places west] ? [lindex [dict get $places west] 0] : $px}]
  set hub_x [expr {min($hub_x, $xlo - 3000)}]
  set hub_y $ymid
  # Port terminals sit on the die edge: the path starts one buffer step inside it
  set feed [trunk_chain $root_net [list [list $px $py] [list $px $hub_y] [list $hub_x $hub_y]] \
    $step $master clktrunk]
  set hub [odb::dbInst_create $block $master clktrunk_hub]
  set hub_net [odb::dbNet_create $block clktrunk_hub_net]
  $hub_net setSigType CLOCK
  [$hub findITerm A] connect $feed
  [$hub findITerm Y] connect $hub_net
  $hub setLocation $hub_x $hub_y
  $hub setPlacementStatus PLACED

  set trunk_taps {}
  set tree_taps {}
  dict for {area members} $sinks {
    lassign [dict get $places $area] tx ty
    set pins [expr {[dict exists $partition_pins $area] ? [dict get $partition_pins $area] : {}}]
    # Down the west region from the hub, then along a channel; the east region's tap
    # is reached along the channel on the side of its sinks' centre
    if {$area eq "west"} {
      set path [list [list $hub_x $hub_y] [list $tx $ty]]
    } elseif {$area in {north south}} {
      set cy [expr {$area eq "north" ? $north_y : $south_y}]
      set path [list [list $hub_x $hub_y] [list $hub_x $cy] [list $tx $cy]]
    } else {
      set cy [expr {$ty >= $ymid ? $north_y : $south_y}]
      set path [list [list $hub_x $hub_y] [list $hub_x $cy] [list $tx $cy] [list $tx $ty]]
    }
    set in [trunk_chain $hub_net $path $step $master clktrunk_$area]
    foreach member $pins {
      trunk_partition_tap $member $in $area
    }
    if {[llength $members]} {
      set tap [trunk_tap clktap_$area $in $members $tx $ty]
      lappend tree_taps $tap
      puts [format "clock trunk: tap %s at %.1f %.1f um, %d sinks" $area \
        [expr {$tx / 1000.0}] [expr {$ty / 1000.0}] [llength $members]]
    }
  }
  puts "clock trunk: $trunk_count chain buffers, one every [expr {$step / 1000.0}] um"
  set nets {}
  foreach tap $tree_taps {
    lappend nets [[[$tap findITerm Y] getNet] getName]
  }
  return $nets
}

# A partition's insertion delay at SS (seconds): the middle of the rising clock tree
# paths in the timing view that the stage reads
proc trunk_insertion {master_name} {
  set file [open build/$master_name/final_views/${master_name}_ss.lib]
  set text [read $file]
  close $file
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $kind;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.eE+-\]+)\"\\)" \
        $text -> value]} {
      error "clock trunk: no $kind in the SS view of $master_name"
    }
    lappend values $value
  }
  expr {([lindex $values 0] + [lindex $values 1]) / 2 * 1e-12}
}

# The tap that a register clock pin (db iterm) hangs under, or "" for none
proc trunk_tap_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match clktap_* [$inst getName]]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Delay buffers ahead of each tap whose registers are early on the latest tap's mean
# (SS, placement parasitics); two rounds, like the leaf balancing after it
proc trunk_balance {clock_name step_delay} {
  global trunk_taps trunk_delay_count
  if {![info exists trunk_delay_count]} {
    set trunk_delay_count 0
  }
  set db [ord::get_db]
  set block [ord::get_db_block]
  set delay_master [$db findMaster BUFx2_ASAP7_75t_R]
  for {set round 0} {$round < 3} {incr round} {
    set times [dict create]
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
      if {$clock ne $clock_name} {
        continue
      }
      dict for {pin corners} $pins {
        if {![dict exists $corners ss]} {
          continue
        }
        set tap [trunk_tap_of [sta::sta_to_db_pin $pin]]
        if {$tap ne ""} {
          dict lappend times [$tap getName] [dict get $corners ss]
        }
      }
    }
    set means [dict map {tap values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
    # A partition's tap: the arrival at its clock pin plus its insertion delay
    foreach tap $trunk_taps {
      if {![string match clktap_u_* [$tap getName]]} {
        continue
      }
      foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          break
        }
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {![dict exists $arrival $clock_name ss]} {
        error "clock trunk: no SS arrival of $clock_name at [get_full_name $pin]"
      }
      dict set means [$tap getName] [expr {[dict get $arrival $clock_name ss] + \
        [trunk_insertion [[[$iterm getInst] getMaster] getName]]}]
    }
    set target [tcl::mathfunc::max {*}[dict values $means]]
    puts "clock trunk: balancing round $round, tap mean latency (ps) [dict map {tap mean} $means {format %.0f [expr {$mean * 1e12}]}]"
    if {$round == 2} {
      break
    }
    dict for {name mean} $means {
      set count [expr {min(16, int(($target - $mean) / $step_delay))}]
      if {$count <= 0} {
        continue
      }
      set tap [$block findInst $name]
      set pin [$tap findITerm A]
      set net [$pin getNet]
      $pin disconnect
      for {set index 0} {$index < $count} {incr index} {
        set buffer [odb::dbInst_create $block $delay_master clktrunk_delay_$trunk_delay_count]
        set next [odb::dbNet_create $block clktrunk_delay_net_$trunk_delay_count]
        $next setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $next
        $buffer setLocation {*}[$tap getLocation]
        $buffer setPlacementStatus PLACED
        set net $next
        incr trunk_delay_count
      }
      $pin connect $net
    }
    legalize
    estimate_parasitics -placement
  }
  puts "clock trunk: $trunk_delay_count delay buffers ahead of early taps"
}
