# rcu_top: repeaters for nets across the sampling column
# Sourced by the top's placement (place_rcu_top.tcl) and by the clock tree stage,
# whose repair also makes new nets across the column (repair buffers at the column's
# edges in top back end 6).

proc column_box {} {
  set box [[[ord::get_db_block] findInst u_sample] getBBox]
  list [$box xMin] [$box xMax]
}
proc column_rows {} {
  set block [ord::get_db_block]
  set south_top ""
  set north_bottom ""
  foreach name {u_bank0 u_bank1 u_bank2 u_bank3 u_sample} {
    set box [[$block findInst $name] getBBox]
    if {$south_top eq "" || [$box yMin] < $south_top} {
      set south_top [$box yMin]
    }
    if {$north_bottom eq "" || [$box yMax] > $north_bottom} {
      set north_bottom [$box yMax]
    }
  }
  list $south_top $north_bottom
}
lassign [column_box] sample_west sample_east
lassign [column_rows] south_top north_bottom
set die_top [[[ord::get_db_block] getDieArea] yMax]

# Repeaters for nets across the sampling column
# A net with sinks on both sides of the column is cut by its Steiner tree into pieces
# that run straight over the column, and global routing searches each piece only near
# its own box, so it does not find the way round through a perimeter channel (13,187
# overflow there on the placement of run 4). Such a net gets a repeater in the
# perimeter channel above or below the column, at each of its edges, and the pair
# drives the sinks on the far side from the driver. The pairs are spread over the
# rows of the channel and up to 10 um out from the column's edges. Every piece of the net then has
# all its pins on one side of the column, or runs along the perimeter channel between
# the two repeaters, so no piece can be routed over the column. Repair and
# legalization make new nets across the column (in top place 6 a repair buffer at
# x = 134.6 um drove cells at x = 202.5 um), so a pass follows each of them. The
# sampling partition's own pins count on the side of the edge they sit on; taken
# for neither side, its tag bus was left straight over the column from drivers in
# the east (687 overflow edges in the global route probe of top place 13).
# Pairs are numbered on from the highest number already in the database, so that
# the clock tree stage can run the pass again.
# Repair may have removed a pair's repeaters and left its nets, so nets count too.
set cross_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^cross_repeater_(\d+)_near$} [$inst getName] -> number]} {
    set cross_count [expr {max($cross_count, $number + 1)}]
  }
}
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {^cross_net_(\d+)_} [$net getName] -> number]} {
    set cross_count [expr {max($cross_count, $number + 1)}]
  }
}
proc cross_repeaters {} {
  global sample_west sample_east south_top north_bottom die_top
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set center_x [expr {($sample_west + $sample_east) / 2}]
  set edge_west [expr {$sample_west - 1500}]
  set edge_east [expr {$sample_east + 1500}]
  set north_y [expr {($north_bottom + $die_top) / 2}]
  set south_y [expr {$south_top / 2}]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  global cross_count
  set first $cross_count
  set count $cross_count
  set crossings [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [string match cross_net_*_channel [$net getName]]} {
      continue
    }
    set driver {}
    set west {}
    set east {}
    set y_sum 0.0
    set pins 0
    set skip 0
    set driver_master NULL
    set driver_name port
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      if {[$bterm getName] in $clock_ports} {
        set skip 1
      } elseif {[$bterm getIoType] eq "INPUT"} {
        set driver [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      } else {
        set skip 1
      }
    }
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set y_sum [expr {$y_sum + $y}]
      incr pins
      if {[$iterm isOutputSignal]} {
        set driver [list $x $y]
        set driver_master [[$iterm getInst] getMaster]
        set driver_name [[$iterm getInst] getName]
      } elseif {$x < $center_x} {
        lappend west $iterm
      } else {
        lappend east $iterm
      }
    }
    # Clock nets are left to the clock tree stage, which also clones the clock gates
    if {$skip || [llength $driver] == 0 || $pins == 0} {
      continue
    }
    if {$driver_master ne "NULL" && [string match ICG* [$driver_master getName]]} {
      continue
    }
    lassign $driver driver_x driver_y
    set far [expr {$driver_x < $center_x ? $east : $west}]
    if {[llength $far] == 0} {
      continue
    }
    if {$driver_y > $north_bottom} {
      set y $north_y
    } elseif {$driver_y < $south_top} {
      set y $south_y
    } else {
      set y [expr {$y_sum / $pins > $die_top / 2 ? $north_y : $south_y}]
    }
    set unit other
    regexp {^(u_[a-z]+)\.} $driver_name -> unit
    dict incr crossings "$unit [expr {$y == $north_y ? "north" : "south"}] [expr {$driver_x < $center_x ? "west" : "east"}]"
    set near_x [expr {$driver_x < $center_x ? $edge_west : $edge_east}]
    set far_x [expr {$driver_x < $center_x ? $edge_east : $edge_west}]
    set near [odb::dbInst_create $block $master cross_repeater_${count}_near]
    set repeater [odb::dbInst_create $block $master cross_repeater_${count}_far]
    set channel_net [odb::dbNet_create $block cross_net_${count}_channel]
    set far_net [odb::dbNet_create $block cross_net_${count}_far]
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $far_net
    }
    [$near findITerm A] connect $net
    [$near findITerm Y] connect $channel_net
    [$repeater findITerm A] connect $channel_net
    [$repeater findITerm Y] connect $far_net
    set offset_x [expr {(($count / 12) % 8) * 1200}]
    set offset_y [expr {($count % 12) * 810 - 4455}]
    set row_y [expr {round($y + $offset_y)}]
    $near setLocation [expr {round($driver_x < $center_x ? $near_x - $offset_x : $near_x + $offset_x)}] $row_y
    $repeater setLocation [expr {round($driver_x < $center_x ? $far_x + $offset_x : $far_x - $offset_x)}] $row_y
    $near setPlacementStatus PLACED
    $repeater setPlacementStatus PLACED
    incr count
  }
  set cross_count $count
  puts "place: [expr {$count - $first}] nets across the sampling column get a pair of repeaters in a perimeter channel"
  foreach key [lsort [dict keys $crossings]] {
    puts "place: nets across the column from $key side: [dict get $crossings $key]"
  }
}

