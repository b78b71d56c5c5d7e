# Threshold swaps on a routed database
# A cell swaps for its twin of another threshold flavour (_R, _L, _SL), which has the
# same outline and pins, so no cell moves and every wire stays. Sourced by the ECO
# rounds (eco/eco.tcl) and by the top's finishing stage. A caller sets the globals
# block and slvt_cap_pct.

# Seconds to ps, once the Liberty units are read
proc ps {seconds} {
  format %.2f [expr {$seconds / [sta::time_ui_sta 1]}]
}

proc is_cell {master} {
  expr {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}}
}

# {instance {master x y orient}} of the standard cells of a block
proc placement_of {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {[is_cell [$inst getMaster]]} {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $cells
}


# The same cell in another threshold flavour
proc flavour_of {master_name} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavour]} {
    return $flavour
  }
  return ""
}

proc base_of {master_name} {
  regsub {_(R|L|SL)$} $master_name {} base
  return $base
}

proc faster_master {master} {
  set flavour [flavour_of [$master getName]]
  if {$flavour ni {R L}} {
    return NULL
  }
  set next [dict get {R L L SL} $flavour]
  [ord::get_db] findMaster [base_of [$master getName]]_$next
}

proc slvt_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_cell [$inst getMaster]] && [flavour_of [[$inst getMaster] getName]] eq "SL"} {
      incr count
    }
  }
  return $count
}

# The failing paths as plain records {end slack_ps pins start_pin start_arrival
# margin}, the pins from the start. A path's objects are freed once the timer updates again (a pin
# property will do), so everything is read from them first.
proc failing_paths {target_ps} {
  set records {}
  foreach path_end [find_timing_paths -path_delay max -scenes ss -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $target_ps] {
    set path [$path_end path]
    set start [$path start_path]
    lappend records [list [get_full_name [$path pin]] [ps [$path_end slack]] [lreverse [$path pins]] \
      [$start pin] [$start arrival] [$path_end margin]]
  }
  return $records
}

proc latest {pin} {
  expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
}

# Each stage of the data part of a path: {sta_instance delay_ps}, the launch register
# with its clock-to-output delay and the capture register with its setup time. Only
# the start point's arrival comes with the path, so the other stages count from the
# latest arrivals at their pins. Clock tree cells and macros are left out.
proc path_stages {record} {
  lassign $record end slack pins start_pin start_arrival margin
  set start [lsearch -exact $pins $start_pin]
  set stages {}
  if {$start > 0 && ![$start_pin is_top_level_port]} {
    # The launching edge is the latest clock arrival ahead of the start point's own
    set clock_pin [lindex $pins $start-1]
    set edge 0
    foreach side {rise fall} {
      set arrival [expr {[get_property $clock_pin arrival_max_$side] * [sta::time_ui_sta 1]}]
      if {$arrival <= $start_arrival && $arrival > $edge} {
        set edge $arrival
      }
    }
    lappend stages [list [$start_pin instance] [ps [expr {$start_arrival - $edge}]]]
  }
  for {set index [expr {$start + 1}]} {$index < [llength $pins]} {incr index} {
    set pin [lindex $pins $index]
    set previous [lindex $pins $index-1]
    if {[$pin is_top_level_port] || [$previous is_top_level_port]} {
      continue
    }
    if {[$pin instance] eq [$previous instance] && [$pin is_driver]} {
      lappend stages [list [$pin instance] [expr {[latest $pin] - [latest $previous]}]]
    }
  }
  set end_pin [lindex $pins end]
  if {![$end_pin is_top_level_port]} {
    lappend stages [list [$end_pin instance] [ps $margin]]
  }
  return $stages
}

# A clock gate stands at the end of its enable's path, but a faster one also clocks
# its registers earlier: the top's result gate, swapped to SLVT in back end 14's
# finish stage, took ten result queue registers 55.6 ps ahead of the ports' mean
# clock arrival at SS (top sign-off 7, limit 52 ps). No cell that drives a clock moves.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  string match ICG* [[$inst getMaster] getName]
}

proc worst_hold_at {sta_inst} {
  set worst ""
  set pins [$sta_inst pin_iterator]
  while {[$pins has_next]} {
    set slack [get_property [$pins next] slack_min]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  $pins finish
  return $worst
}

# Threshold swaps along the failing paths
# The worst path that still has a cell to swap gets its slowest such stage one
# flavour faster (RVT to LVT, LVT to SLVT), until every endpoint has target_ps of
# setup slack or no cell on its path is left. A swap that takes hold at any pin of
# the cell, or anywhere, below hold_floor_ps is undone and the cell is left alone.
proc eco_faster_paths {target_ps hold_floor_ps} {
  global block slvt_cap_pct
  set cells [dict size [placement_of $block]]
  set slvt [slvt_count]
  set floor [expr {min($hold_floor_ps, [ps [sta::worst_slack_cmd min]])}]
  set barred [dict create]
  set stuck [dict create]
  set swaps [dict create R 0 L 0]
  set undone 0
  for {set step 0} {$step < 2000} {incr step} {
    set chosen ""
    foreach record [failing_paths $target_ps] {
      lassign $record end slack
      if {[dict exists $stuck $end]} {
        continue
      }
      set best_delay 0
      foreach stage [path_stages $record] {
        lassign $stage sta_inst delay
        set inst [sta::sta_to_db_inst $sta_inst]
        set faster [faster_master [$inst getMaster]]
        if {$faster eq "NULL" || [dict exists $barred [$inst getName]] || [$inst isDoNotTouch] ||
            [drives_clock $inst]} {
          continue
        }
        if {[flavour_of [$faster getName]] eq "SL" && 100.0 * ($slvt + 1) / $cells > $slvt_cap_pct} {
          continue
        }
        if {$delay > $best_delay} {
          set best_delay $delay
          set chosen [list $inst $sta_inst $faster]
        }
      }
      if {$chosen ne ""} {
        break
      }
      dict set stuck $end $slack
    }
    if {$chosen eq ""} {
      break
    }
    lassign $chosen inst sta_inst faster
    set master [$inst getMaster]
    $inst swapMaster $faster
    set hold_here [worst_hold_at $sta_inst]
    if {($hold_here ne "" && $hold_here < $floor) || [ps [sta::worst_slack_cmd min]] < $floor} {
      $inst swapMaster $master
      dict set barred [$inst getName] 1
      incr undone
      continue
    }
    dict incr swaps [flavour_of [$master getName]]
    if {[flavour_of [$faster getName]] eq "SL"} {
      incr slvt
    }
  }
  puts "eco: threshold swaps RVT to LVT [dict get $swaps R], LVT to SLVT [dict get $swaps L],\
    $undone undone for hold (floor $floor ps)"
  dict for {end slack} $stuck {
    puts "eco: no cell left to swap on the path to $end ($slack ps)"
  }
}
