# Track budget of the channels beside the sampling bar, printed as the floorplan document's table

set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : "build/rcu_top/pdn.odb"}]
if {![file exists $db_file]} {
  error "channel_budget: no database $db_file"
}
read_db $db_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc um {value} {
  expr {$value / 1000.0}
}

proc inst_box {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "channel_budget: no instance $name"
  }
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Channels
# Each is bounded by the bar and its bank row, and runs the row's length.
lassign [inst_box u_sample] - bar_y1 - bar_y2
lassign [inst_box u_bank0] - north_y - -
lassign [inst_box u_bank2] - - - south_y
if {!($south_y <= $bar_y1 && $bar_y2 <= $north_y)} {
  error "channel_budget: the bar is not between the bank rows in $db_file"
}
set channels [dict create \
  north [dict create banks {u_bank0 u_bank1} y1 $bar_y2 y2 $north_y] \
  south [dict create banks {u_bank2 u_bank3} y1 $south_y y2 $bar_y1]]
dict for {channel data} $channels {
  set boxes [lmap bank [dict get $data banks] {inst_box $bank}]
  set boxes [lsort -integer -index 0 $boxes]
  dict set channels $channel x1 [lindex $boxes 0 0]
  dict set channels $channel x2 [lindex $boxes 1 2]
  foreach bank [dict get $data banks] {
    if {[lindex [inst_box $bank] 0] == [lindex $boxes 0 0]} {
      dict set channels $channel west $bank
    } else {
      dict set channels $channel east $bank
    }
  }
}

# Nets of the bank pins
# Requests, scan, reset and clock come from the west region and the write port from
# the east region. Responses cross straight to the bar and take no channel track.
proc pin_group {name} {
  switch -regexp -- $name {
    {^req_} {return request}
    {^wr_} {return write}
    {^scan_(in|out)} {return scan}
    {^(scan_en|rst_n)$} {return control}
    {^clk$} {return clock}
    {^(rsp|grd)_} {return response}
  }
  error "channel_budget: bank pin $name in no group"
}

dict for {channel data} $channels {
  set groups [dict create]
  set pins [dict create]
  foreach bank [dict get $data banks] {
    set low {}
    set high {}
    foreach iterm [[[ord::get_db_block] findInst $bank] getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set group [pin_group [$mterm getName]]
      if {$group eq "response"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "channel_budget: $bank pin [$mterm getName] unconnected"
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set low [expr {$low eq "" ? $x : min($low, $x)}]
      set high [expr {$high eq "" ? $x : max($high, $x)}]
      set name [$net getName]
      if {[dict exists $groups $name] && [dict get $groups $name] ne $group} {
        error "channel_budget: net $name on $group and [dict get $groups $name] pins"
      }
      dict set groups $name $group
      dict lappend pins $name $x
    }
    dict set channels $channel pins $bank [list $low $high]
  }

  # Span of each net along the channel, from its region to its farthest pin
  set spans {}
  dict for {name group} $groups {
    set xs [dict get $pins $name]
    if {$group eq "write"} {
      lappend spans [list $group [tcl::mathfunc::min {*}$xs] [dict get $data x2]]
    } else {
      lappend spans [list $group [dict get $data x1] [tcl::mathfunc::max {*}$xs]]
    }
  }
  dict set channels $channel spans $spans
}

# Misses from the step unit to the result queue run the whole channel
set miss_channel south
set misses 0
foreach net [$block getNets] {
  set name [string map {\\ {}} [$net getName]]
  if {![regexp {^miss_(valid|tag|count|t)(\[[0-9]+\])?$} $name]} {
    continue
  }
  set queue_sinks 0
  foreach iterm [$net getITerms] {
    if {[string match u_queue.* [[$iterm getInst] getName]]} {
      incr queue_sinks
    }
  }
  if {$queue_sinks == 0} {
    error "channel_budget: net $name reaches no register of u_queue"
  }
  incr misses
}
if {$misses == 0} {
  error "channel_budget: no miss nets found"
}
set data [dict get $channels $miss_channel]
set spans [dict get $data spans]
for {set index 0} {$index < $misses} {incr index} {
  lappend spans [list miss [dict get $data x1] [dict get $data x2]]
}
dict set channels $miss_channel spans $spans

# Supply shapes by layer, vias as the pads on their two metal layers
proc via_pads {wire} {
  set via [$wire getBlockVia]
  if {$via eq "NULL"} {
    error "channel_budget: supply via without a block via at ([$wire xMin], [$wire yMin])"
  }
  set params [$via getViaParams]
  set cols [$params getNumCutCols]
  set rows [$params getNumCutRows]
  set array_x [expr {$cols * [$params getXCutSize] + ($cols - 1) * [$params getXCutSpacing]}]
  set array_y [expr {$rows * [$params getYCutSize] + ($rows - 1) * [$params getYCutSpacing]}]
  set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
  set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
  set pads {}
  foreach {layer enclosure_x enclosure_y} [list \
    [$params getBottomLayer] [$params getXBottomEnclosure] [$params getYBottomEnclosure] \
    [$params getTopLayer] [$params getXTopEnclosure] [$params getYTopEnclosure]] {
    set half_x [expr {$array_x / 2 + $enclosure_x}]
    set half_y [expr {$array_y / 2 + $enclosure_y}]
    lappend pads [list [$layer getName] [expr {$x - $half_x}] [expr {$y - $half_y}] \
      [expr {$x + $half_x}] [expr {$y + $half_y}]]
  }
  return $pads
}

set channel_low [tcl::mathfunc::min {*}[lmap {channel data} $channels {dict get $data y1}]]
set channel_high [tcl::mathfunc::max {*}[lmap {channel data} $channels {dict get $data y2}]]
set layers {M2 M4 M6}
foreach layer $layers {
  set supply($layer) {}
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "channel_budget: no $net_name net, the database has no power grid"
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire yMax] < $channel_low - 1000 || [$wire yMin] > $channel_high + 1000} {
        continue
      }
      if {[$wire isVia]} {
        set shapes [via_pads $wire]
      } else {
        set shapes [list [list [[$wire getTechLayer] getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]]
      }
      foreach shape $shapes {
        set layer [lindex $shape 0]
        if {$layer in $layers} {
          lappend supply($layer) [lrange $shape 1 end]
        }
      }
    }
  }
}
foreach layer $layers {
  if {[llength $supply($layer)] == 0} {
    error "channel_budget: no supply shapes on $layer near the channels"
  }
}

# Horizontal tracks of a layer between y1 and y2, and those that a supply shape
# reaches between x1 and x2
proc count_tracks {layer_name x1 y1 x2 y2} {
  global tech supply
  set block [ord::get_db_block]
  set layer [$tech findLayer $layer_name]
  set half [expr {[$layer getWidth] / 2}]
  set spacing [$layer getSpacing]
  set tracks {}
  foreach y [[$block findTrackGrid $layer] getGridY] {
    if {$y - $half - $spacing >= $y1 && $y + $half + $spacing <= $y2} {
      lappend tracks $y
    }
  }
  set reaches [dict create]
  foreach shape $supply($layer_name) {
    lassign $shape sx1 sy1 sx2 sy2
    if {$sx2 <= $x1 || $sx1 >= $x2 || $sy2 < $y1 - 1000 || $sy1 > $y2 + 1000} {
      continue
    }
    set reach [expr {[$layer getSpacing [expr {min($sx2 - $sx1, $sy2 - $sy1)}]] + $half}]
    dict set reaches [list [expr {$sy1 - $reach}] [expr {$sy2 + $reach}]] 1
  }
  set blocked 0
  foreach y $tracks {
    foreach range [dict keys $reaches] {
      lassign $range low high
      if {$y > $low && $y < $high} {
        incr blocked
        break
      }
    }
  }
  list [llength $tracks] $blocked
}

# Stretches of a channel, between its ends and the banks' pin groups
proc stretches {data} {
  set west [dict get $data west]
  set east [dict get $data east]
  lassign [dict get $data pins $west] west_low west_high
  lassign [dict get $data pins $east] east_low east_high
  list \
    "west region to ``$west``'s pins" [dict get $data x1] $west_low \
    "over ``$west``'s pins" $west_low $west_high \
    "between the two pin groups" $west_high $east_low \
    "over ``$east``'s pins" $east_low $east_high \
    "``$east``'s pins to the east region" $east_high [dict get $data x2]
}

# Nets across the channel at x, by group
proc crossing {spans x} {
  set count [dict create request 0 write 0 scan 0 control 0 clock 0 miss 0]
  foreach span $spans {
    lassign $span group low high
    if {$low <= $x && $x <= $high} {
      dict incr count $group
    }
  }
  return $count
}

puts "channel_budget: $db_file, $misses miss nets in the $miss_channel channel"
set rows {}
dict for {channel data} $channels {
  set y1 [dict get $data y1]
  set y2 [dict get $data y2]
  set line [format "channel_budget: %s channel %.3f um from y %.3f," $channel [um [expr {$y2 - $y1}]] [um $y1]]
  foreach layer $layers {
    lassign [count_tracks $layer [dict get $data x1] $y1 [dict get $data x2] $y2] total blocked
    append line [format " %s %d tracks, %d at supply" $layer $total $blocked]
  }
  puts $line

  # Widest cross-section of each stretch, tested on both sides of every pin
  set spans [dict get $data spans]
  set edges {}
  foreach span $spans {
    lappend edges [lindex $span 1] [lindex $span 2]
  }
  foreach {name low high} [stretches $data] {
    set worst {}
    set worst_total -1
    foreach x [concat $low $high [expr {($low + $high) / 2}] $edges] {
      foreach probe [list [expr {$x - 1}] [expr {$x + 1}]] {
        if {$probe <= $low || $probe >= $high} {
          continue
        }
        set count [crossing $spans $probe]
        set total [tcl::mathop::+ {*}[dict values $count]]
        if {$total > $worst_total} {
          set worst $count
          set worst_total $total
        }
      }
    }
    # The channel's rows hold only taps, repeaters and a few registers (under 3% of
    # their area in top place 34), so M2 carries nets along the channel as M4 and M6
    # do, on the tracks that its rails leave.
    set free 0
    foreach layer {M2 M4 M6} {
      lassign [count_tracks $layer $low $y1 $high $y2] total blocked
      incr free [expr {$total - $blocked}]
    }
    # a clock wire's double spacing takes a track on each side
    set free [expr {$free - 2 * [dict get $worst clock]}]
    set share [expr {double($worst_total) / $free}]
    lappend rows [list $channel $name [um $low] [um $high] $worst $worst_total $free $share]
  }
}

# Table
set share_limit 0.6
puts ""
puts ".. list-table::"
puts "   :header-rows: 1"
puts ""
puts "   * - Stretch"
puts "     - x (um)"
puts "     - Nets"
puts "     - Requests, write port, scan and control, misses"
puts "     - Tracks left on M2, M4 and M6"
puts "     - Share"
set over 0
foreach row $rows {
  lassign $row channel name low high count total free share
  set others [expr {[dict get $count scan] + [dict get $count control] + [dict get $count clock]}]
  puts "   * - $channel, $name"
  puts [format "     - %.1f to %.1f" $low $high]
  puts "     - $total"
  puts [format "     - %d, %d, %d, %d" [dict get $count request] [dict get $count write] $others [dict get $count miss]]
  puts "     - $free"
  puts [format "     - %.0f%%" [expr {100 * $share}]]
  if {$share > $share_limit} {
    incr over
  }
}
puts ""
puts [format "channel_budget: %d of %d stretches over %.0f%% of their tracks" $over [llength $rows] [expr {100 * $share_limit}]]
