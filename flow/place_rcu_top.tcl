# rcu_top unit seeds
# The netlist keeps hierarchical names on registers only, so each unit's
# registers are seeded in the channels where its data flows and held there while
# the initial placement puts the logic around them. They are then released, and
# the timing-driven placement starts from that picture. Nothing stays held
# through global placement. Holding the ray table and the result queue helped
# while the step select shared a stage with the multipliers, but with the step
# length in a stage of its own it cost 16% more cell area in buffers and three
# times as many nets across the sampling column. Holding the queue alone at its
# seeds left -1,258 ps inside it.

proc inst_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
lassign [inst_box u_bank0] - bank0_bottom bank0_east bank0_top
lassign [inst_box u_bank1] bank1_west bank1_bottom - bank1_top
lassign [inst_box u_bank2] - bank2_bottom bank2_east bank2_top
lassign [inst_box u_bank3] bank3_west bank3_bottom - bank3_top
lassign [inst_box u_sample] sample_west sample_bottom sample_east sample_top
set die [$block getDieArea]
set die_east [$die xMax]
set die_top [$die yMax]
set south_top [expr {min($bank2_bottom, $bank3_bottom, $sample_bottom)}]
set north_bottom [expr {max($bank0_top, $bank1_top, $sample_top)}]
set column_height [expr {$north_bottom - $south_top}]
set middle_west [expr {$bank0_east / 2}]

# Channels, as {x1 y1 x2 y2} in database units
set channels [dict create \
  west_middle [list 0 $bank2_top $bank0_east $bank0_bottom] \
  west_middle_east [list $middle_west $bank2_top $bank0_east $bank0_bottom] \
  east_middle [list $bank1_west $bank3_top $die_east $bank1_bottom] \
  west_column [list $bank0_east $south_top $sample_west $north_bottom] \
  west_column_middle [list $bank0_east [expr {$south_top + $column_height / 4}] \
    $sample_west [expr {$north_bottom - $column_height / 4}]] \
  east_column [list $sample_east $south_top $bank1_west $north_bottom] \
  north_west [list 0 $north_bottom $sample_west $die_top] \
  south_west [list 0 0 $sample_west $south_top] \
  south_fill [list $sample_east 0 [expr {$bank3_west + ($die_east - $bank3_west) * 2 / 3}] $south_top]]

# Units and their channels
# The configuration registers of the ray input feed the step and address units,
# so the input sits at the east end of its channel, where the west column meets
# it, rather than at the ray pins. The result queue sits east, between the hit
# pins of the sampling column and the result pins, so only the step unit's misses
# and the pop cross the column. Seeded west, it was pulled east all the same once
# the hits left the column on its west edge (top place 13). A pattern takes only
# registers that no earlier one has taken.
set unit_channels {
  u_input   {west_middle_east}
  u_table   {west_middle west_column north_west south_west}
  u_step    {west_column_middle west_middle_east}
  u_arbiter {west_column_middle}
  u_address {west_column_middle}
  u_queue   {east_middle}
  u_fill    {south_fill}
}

# Seeds on a grid over each unit's channels, in name order, so that the bits of
# one register start side by side
set seeded {}
foreach {unit names} $unit_channels {
  set members {}
  foreach inst [$block getInsts] {
    if {[string match $unit* [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
      lappend members [list [$inst getName] $inst]
    }
  }
  set members [lsort -dictionary -index 0 $members]
  set total_area 0.0
  foreach name $names {
    lassign [dict get $channels $name] x1 y1 x2 y2
    set total_area [expr {$total_area + double($x2 - $x1) * ($y2 - $y1)}]
  }
  set next 0
  foreach name $names {
    lassign [dict get $channels $name] x1 y1 x2 y2
    set width [expr {double($x2 - $x1)}]
    set height [expr {double($y2 - $y1)}]
    set count [expr {$name eq [lindex $names end] ? [llength $members] - $next :
      round([llength $members] * $width * $height / $total_area)}]
    if {$count <= 0} {
      continue
    }
    set columns [expr {max(1, int(ceil(sqrt($count * $width / $height))))}]
    set rows [expr {int(ceil(double($count) / $columns))}]
    for {set index 0} {$index < $count} {incr index} {
      set inst [lindex $members [expr {$next + $index}] 1]
      set x [expr {round($x1 + ($index % $columns + 0.5) * $width / $columns)}]
      set y [expr {round($y1 + ($index / $columns + 0.5) * $height / $rows)}]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend seeded $inst
    }
    incr next $count
  }
  puts [format "place: %s seeded with %d registers in %s" $unit [llength $members] [join $names ", "]]
}

global_placement -skip_nesterov_place -density $place_density
foreach inst $seeded {
  $inst setPlacementStatus PLACED
}

# Sides of the sampling column
# Global placement takes a net straight over the sampling column, but the top has
# no horizontal layer there, so a net across it must go round through a perimeter
# channel and down the column channel on the far side. Placed freely, every unit
# straddled the column: 752 nets crossed it in top place 14, and the column
# channels overflowed with the detours. So every cell is given a side. The result
# queue is east, between the hit pins and the result pins. The fill path is east
# too, with the fill pins, and so are the three pipeline registers that carry its
# write data to the banks, so that the data crosses once, to the west banks. All
# else is west. A register takes its side from its name, and a cell without one
# the side of most of its neighbours; global placement then starts with every
# cell on its side.
set center_x [expr {($sample_west + $sample_east) / 2}]
set east_registers {u_queue.* u_fill.* u_arbiter.issue_wr_data* u_address.address_wr_data* u_request.wr_data*}
set side [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![string match u_* [$inst getName]]} {
    continue
  }
  dict set side $inst W
  foreach pattern $east_registers {
    if {[string match $pattern [$inst getName]]} {
      dict set side $inst E
    }
  }
}

# Neighbours over nets of up to 32 pins, pins of partitions and ports by position
proc pin_side {x} {
  global center_x
  expr {$x < $center_x ? "W" : "E"}
}
set neighbours [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} {
    continue
  }
  set cells {}
  set fixed {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lassign [$iterm getAvgXY] - x
      lappend fixed [pin_side $x]
    } else {
      lappend cells $inst
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend fixed [pin_side [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  foreach inst $cells {
    foreach other $cells {
      if {$other ne $inst} {
        dict lappend neighbours $inst $other
      }
    }
    if {[llength $fixed]} {
      dict lappend neighbours $inst {*}$fixed
    }
  }
}
for {set round 0} {$round < 20} {incr round} {
  set found {}
  dict for {inst others} $neighbours {
    if {[dict exists $side $inst]} {
      continue
    }
    set west 0
    set east 0
    foreach other $others {
      set label [expr {$other in {W E} ? $other : ([dict exists $side $other] ? [dict get $side $other] : "")}]
      if {$label eq "W"} {
        incr west
      } elseif {$label eq "E"} {
        incr east
      }
    }
    if {$west != $east} {
      lappend found $inst [expr {$west > $east ? "W" : "E"}]
    }
  }
  if {[llength $found] == 0} {
    break
  }
  dict for {inst label} $found {
    dict set side $inst $label
  }
}
set east_cells {}
set west_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[dict exists $side $inst] && [dict get $side $inst] eq "E"} {
    lappend east_cells $inst
  } else {
    lappend west_cells $inst
  }
}
puts "place: [llength $west_cells] cells west of the column, [llength $east_cells] east, after $round rounds"

# Start of global placement
# Cells on the wrong side start from their mirror image across the column, the
# east cells that the initial placement put west from a grid in the east middle
# channel. Held on their sides by blockages, global placement stalled at 40%
# overflow in every attempt (top places 16 to 19), so it runs free from this
# start, with a keep-out over the east column channel and the west end of the
# east middle channel that keeps the ray loop's overflow out of them.
foreach inst $west_cells {
  lassign [$inst getLocation] x y
  if {$x >= $sample_west} {
    set mirror [expr {2 * $center_x - $x - [[$inst getMaster] getWidth]}]
    $inst setLocation [expr {max(0, min($mirror, $sample_west - 2000))}] $y
  }
}
lassign [dict get $channels east_middle] x1 y1 x2 y2
set columns [expr {max(1, int(ceil(sqrt([llength $east_cells] * double($x2 - $x1) / ($y2 - $y1)))))}]
set rows [expr {int(ceil(double([llength $east_cells]) / $columns))}]
set index 0
foreach inst $east_cells {
  if {[lindex [$inst getLocation] 0] < $sample_east} {
    $inst setLocation [expr {round($x1 + ($index % $columns + 0.5) * ($x2 - $x1) / $columns)}] \
      [expr {round($y1 + ($index / $columns + 0.5) * ($y2 - $y1) / $rows)}]
  }
  incr index
}
set keep_out [odb::dbBlockage_create $block $sample_east $south_top [expr {$bank1_west + 40000}] $north_bottom]

# Result queue region
# The queue registers its misses on arrival, so everything inside it is fed by its
# own registers, the hit pins on the column's east edge or result_ready. Left free,
# global placement still took the ring's distance bits and the miss register west
# (275 of the queue's registers in top place 26). So the queue's registers, and
# every cell whose inputs all come from the queue or from pins east of the column,
# are moved into the east middle channel beyond the keep-out after global
# placement wherever it left them west. Global placement here takes no regions
# (an inclusive region on these cells in top place 27 changed nothing).
set queue_cells [dict create]
foreach inst [$block getInsts] {
  if {[string match u_queue.* [$inst getName]]} {
    dict set queue_cells $inst 1
  }
}
set named_count [dict size $queue_cells]
set net_driver [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver east
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [[$bterm getBBox] xMin] < $center_x} {
      set driver west
    }
  }
  foreach source [$net getITerms] {
    if {[$source isOutputSignal]} {
      set inst [$source getInst]
      if {![[$inst getMaster] isBlock]} {
        set driver $inst
      } elseif {[lindex [$source getAvgXY] 1] < $center_x} {
        set driver west
      }
    }
  }
  dict set net_driver $net $driver
}
for {set round 0} {$round < 8} {incr round} {
  set found {}
  foreach inst [$block getInsts] {
    if {[dict exists $queue_cells $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    set inputs 0
    set inside 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || ![dict exists $net_driver $net]} {
        continue
      }
      incr inputs
      set driver [dict get $net_driver $net]
      if {$driver eq "west" || ($driver ne "east" && ![dict exists $queue_cells $driver])} {
        set inside 0
        break
      }
    }
    if {$inputs > 0 && $inside} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    break
  }
  foreach inst $found {
    dict set queue_cells $inst 1
  }
}
# Timing-driven global placement removes and adds buffers, so the cells are kept by name
set queue_names [lmap inst [dict keys $queue_cells] {$inst getName}]
puts "place: [dict size $queue_cells] cells of the result queue ($named_count with its name), after $round rounds"

# After global placement the keep-out goes. Cells that global placement took
# across the column stay where it put them: moving every cell back to its side
# (top place 21) raised the nets across the column from 617 to 1,146 and the
# worst slack to -1,117.5 ps, and moving only the east cells back (top place 22)
# still gave 911 crossings, so the labels of the unnamed cells do not follow
# their connections well enough to override the placer.
proc release_keep_out {} {
  global keep_out queue_names channels sample_east
  odb::dbBlockage_destroy $keep_out
  set strays {}
  foreach name $queue_names {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && [lindex [$inst getLocation] 0] < $sample_east} {
      lappend strays $inst
    }
  }
  # The east middle channel is full with the rest of the queue (56% in top place 31,
  # and 10,151 congested gcells in the global route of the tree database on it),
  # so the strays take the middle half of the east column channel, which the
  # keep-out has left empty, beside the hit pins.
  lassign [dict get $channels east_column] x1 y1 x2 y2
  set quarter [expr {($y2 - $y1) / 4}]
  set y1 [expr {$y1 + $quarter}]
  set y2 [expr {$y2 - $quarter}]
  set columns [expr {max(1, int(ceil(sqrt([llength $strays] * double($x2 - $x1) / ($y2 - $y1)))))}]
  set rows [expr {max(1, int(ceil(double([llength $strays]) / $columns)))}]
  set index 0
  foreach inst $strays {
    $inst setLocation [expr {round($x1 + ($index % $columns + 0.5) * ($x2 - $x1) / $columns)}] \
      [expr {round($y1 + ($index / $columns + 0.5) * ($y2 - $y1) / $rows)}]
    incr index
  }
  puts "place: [llength $strays] cells of the result queue moved east of the column after global placement"

  # Buffers that timing-driven global placement put on the queue's nets while they
  # ran west stay behind: a miss path crossed the column three times in top place
  # 28, and a chain of them still twice after a pass that moved single buffers (top
  # place 29). So every buffer goes, and the place stage's repair buffers the nets
  # again from where the cells now are. Top place 30 did this (it had meant to take
  # only the queue's 176, but remove_buffers read none of the names it was given and
  # removed all 24,535), with 567 nets across the column against 790, and -285.0 ps
  # against -929.4 ps.
  remove_buffers
}

# Keep-outs in the perimeter channels above and below the column
# These two stretches carry every net between the west and the east of the die
# on the horizontal layers, so no cell may take tracks there. In top place 5 the
# fill FIFO and part of the ray table sat over the column and 619 nets had to
# cross it. The keep-outs stay for the rest of the flow.
# They are soft, since the rows under them keep their tap cells.
foreach {y1 y2} [list 0 $south_top $north_bottom $die_top] {
  [odb::dbBlockage_create $block $sample_west $y1 $sample_east $y2] setSoft
}

# Repeaters for nets across the sampling column (cross_repeaters)
source $flow_dir/cross_rcu_top.tcl

# Registers of each unit and cell area in each channel, after placement
dict set channels north [list 0 $north_bottom $die_east $die_top]
dict set channels south [list 0 0 $die_east $south_top]
proc report_channels {file_name} {
  global channels unit_channels
  set block [ord::get_db_block]
  set names {west_middle east_middle west_column east_column north south}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    regexp {^(u_[a-z]+)\.} [$inst getName] -> unit
    foreach name $names {
      lassign [dict get $channels $name] x1 y1 x2 y2
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        dict incr area $name [expr {[$master getWidth] * [$master getHeight]}]
        if {[info exists unit]} {
          dict incr registers $name,$unit
        }
        break
      }
    }
    unset -nocomplain unit
  }
  set report [open $file_name w]
  puts $report [format "%-12s %7s %5s  %s" channel area_um2 util registers]
  foreach name $names {
    lassign [dict get $channels $name] x1 y1 x2 y2
    set used [expr {[dict exists $area $name] ? [dict get $area $name] / 1e6 : 0.0}]
    set units {}
    foreach unit {u_input u_table u_step u_arbiter u_address u_request u_queue u_fill u_reset} {
      if {[dict exists $registers $name,$unit]} {
        lappend units "$unit [dict get $registers $name,$unit]"
      }
    }
    puts $report [format "%-12s %7.0f %4.0f%%  %s" $name $used \
      [expr {100 * $used * 1e6 / (double($x2 - $x1) * ($y2 - $y1))}] [join $units ", "]]
  }
  close $report
}
