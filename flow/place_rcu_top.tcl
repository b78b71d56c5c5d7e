# rcu_top regions and channels

proc inst_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
lassign [inst_box u_bank2] row_west - - south_top
lassign [inst_box u_bank1] - north_bottom row_east -
lassign [inst_box u_sample] - bar_bottom - bar_top
set die [$block getDieArea]
set die_east [$die xMax]
set die_top [$die yMax]

# Areas, as {x1 y1 x2 y2} in database units
set areas [dict create \
  west_region [list 0 0 $row_west $die_top] \
  east_region [list $row_east 0 $die_east $die_top] \
  north_channel [list $row_west $bar_top $row_east $north_bottom] \
  south_channel [list $row_west $south_top $row_east $bar_bottom]]

# The channels beside the bar carry the requests, the write data and the misses
# along the die and are the only way between the regions, so global placement
# keeps its cells out of them. The blockages are soft, so repair may still put
# repeaters there.
foreach name {north_channel south_channel} {
  [odb::dbBlockage_create $block {*}[dict get $areas $name]] setSoft
}

# Pin stretches
# Where the channels meet the bank rows and the bar, the partitions' signal pins
# stand on every M5 track, and each response crosses the channel straight on M5.
# The core grid's M5 straps (5.4 um pitch) crossed the channels there too, ending at
# the partitions' edges on the tracks of the pins under them: in top back end 9 the
# router's violations at the pin groups stood at the straps' x (178.6, 184.0, 189.4,
# 200.2 um in its second pass), and the last ones would not clear. So the M5 straps
# over each stretch of pins, with their vias, are taken off here, before any cell is
# placed. The rails there are fed from the straps on either side. The channel's soft
# blockage keeps global placement out, so only repair's repeaters may stand there; a
# hard blockage is not used, since the row's taps stand inside it (DPL-0033).
set tech [[ord::get_db] getTech]
set m5 [$tech findLayer M5]
set stretch_margin 500
set stretch_merge 5000
set straps_removed 0
set vias_removed 0
foreach name {south_channel north_channel} {
  lassign [dict get $areas $name] cx1 cy1 cx2 cy2
  set spans {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      if {[$box yMax] >= $cy1 && [$box yMin] <= $cy2 && [$box xMax] > $cx1 && [$box xMin] < $cx2} {
        lappend spans [list [$box xMin] [$box xMax]]
      }
    }
  }
  set stretches {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x1 x2
    if {[llength $stretches] && $x1 - [lindex $stretches end 1] <= $stretch_merge} {
      lset stretches end 1 [expr {max([lindex $stretches end 1], $x2)}]
    } else {
      lappend stretches [list $x1 $x2]
    }
  }
  foreach stretch $stretches {
    lassign $stretch x1 x2
    set x1 [expr {$x1 - $stretch_margin}]
    set x2 [expr {$x2 + $stretch_margin}]
    set straps {}
    set vias {}
    foreach net_name {VDD VSS} {
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia] && [$wire getTechLayer] eq $m5 && [$wire xMax] > $x1 && [$wire xMin] < $x2 &&
              [$wire yMax] > $cy1 && [$wire yMin] < $cy2} {
            lappend straps $wire
          }
        }
      }
    }
    foreach net_name {VDD VSS} {
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
          # The via stacks' fill patches and the short pieces of other layers that lie
          # within a strap go with it (top sign-off 4 found 694 M3 patches left behind,
          # cut off from VDD, and M6 pieces of the strap in the gap between the banks)
          if {![$wire isVia]} {
            if {[$wire getWireShapeType] eq "FOLLOWPIN" || [[$wire getTechLayer] getName] in {M5 M7}} {
              continue
            }
          } else {
            set via [$wire getBlockVia]
            set via [expr {$via eq "NULL" ? [$wire getTechVia] : $via}]
            if {[[$via getBottomLayer] getName] in {M1 M6}} {
              continue
            }
          }
          set vx [expr {([$wire xMin] + [$wire xMax]) / 2}]
          set vy [expr {([$wire yMin] + [$wire yMax]) / 2}]
          foreach strap $straps {
            if {$vx >= [$strap xMin] && $vx <= [$strap xMax] && $vy >= [$strap yMin] && $vy <= [$strap yMax] &&
                ([$wire isVia] || ([$wire xMin] >= [$strap xMin] && [$wire xMax] <= [$strap xMax]))} {
              lappend vias $wire
              break
            }
          }
        }
      }
    }
    foreach wire [concat $vias $straps] {
      odb::dbSBox_destroy $wire
    }
    incr straps_removed [llength $straps]
    incr vias_removed [llength $vias]
    puts [format "place: %s pin stretch %.3f to %.3f um, %d M5 straps and %d vias taken off" \
      $name [expr {$x1 / 1e3}] [expr {$x2 / 1e3}] [llength $straps] [llength $vias]]
  }
}
if {$straps_removed == 0} {
  error "place: no M5 strap found over the partitions' pin stretches"
}

# West and east edges
# The rays enter and the results leave on M4 at the west and east edges. The first
# M5 pair stood 0.24 um inside the west edge, and its via stacks put an M4 pad on
# every rail there, across the rays' wires: in top back end 9 the router's last
# violations on the west edge stood between the rays' pins and that pair. A pair
# within 1 um of either edge is taken off with its vias; the rails there are fed
# from the next pair, 5.4 um in.
set die_box [$block getDieArea]
set edge_straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m5 &&
          ([$wire xMin] < [$die_box xMin] + 1000 || [$wire xMax] > [$die_box xMax] - 1000)} {
        lappend edge_straps $wire
      }
    }
  }
}
set edge_vias {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      # The via stacks' fill patches and the short pieces of other layers that lie
      # within a strap go with it (top sign-off 4 found 694 M3 patches left behind,
      # cut off from VDD, and M6 pieces of the strap in the gap between the banks)
      if {![$wire isVia]} {
        if {[$wire getWireShapeType] eq "FOLLOWPIN" || [[$wire getTechLayer] getName] in {M5 M7}} {
          continue
        }
      } else {
        set via [$wire getBlockVia]
        set via [expr {$via eq "NULL" ? [$wire getTechVia] : $via}]
        if {[[$via getBottomLayer] getName] in {M1 M6}} {
          continue
        }
      }
      set vx [expr {([$wire xMin] + [$wire xMax]) / 2}]
      set vy [expr {([$wire yMin] + [$wire yMax]) / 2}]
      foreach strap $edge_straps {
        if {$vx >= [$strap xMin] && $vx <= [$strap xMax] && $vy >= [$strap yMin] && $vy <= [$strap yMax] &&
            ([$wire isVia] || ([$wire xMin] >= [$strap xMin] && [$wire xMax] <= [$strap xMax]))} {
          lappend edge_vias $wire
          break
        }
      }
    }
  }
}
foreach wire [concat $edge_vias $edge_straps] {
  odb::dbSBox_destroy $wire
}
puts "place: [llength $edge_straps] M5 straps and [llength $edge_vias] vias taken off within 1 um of the west and east edges"

# No port may stand within 0.1 um of a strap of its own layer (see the pins script)
set supply_boxes {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] in {M4 M5 M6}} {
        lappend supply_boxes [list [[$wire getTechLayer] getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}
set near_straps {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      foreach strap $supply_boxes {
        lassign $strap strap_layer x1 y1 x2 y2
        if {$strap_layer eq $layer && [$box xMax] + 100 > $x1 && [$box xMin] - 100 < $x2 &&
            [$box yMax] + 100 > $y1 && [$box yMin] - 100 < $y2} {
          lappend near_straps [$bterm getName]
          break
        }
      }
    }
  }
}
if {[llength $near_straps]} {
  error "place: [llength $near_straps] ports within 0.1 um of a supply strap: [lrange $near_straps 0 9]"
}

# The south edge's row
# The regions' bottom row has its VSS rail on the die's south edge, where the power
# grid has no via to it: in top sign-off 4 that row's cells in both regions had their
# VSS cut off (1,171 pins, an open in lvs, and no IR figure). So that row loses its
# taps, end caps and edge rail, and a hard blockage keeps cells off it. (Leaving the
# row out at the floorplan, whole or outside the banks, failed placement's padding
# check on the south banks, DPL-0033.)
set core_bottom [[$block getCoreArea] yMin]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set edge_cells 0
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]] && [[$inst getBBox] yMin] == $core_bottom} {
    odb::dbInst_destroy $inst
    incr edge_cells
  }
}
set edge_shapes {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire yMax] <= $core_bottom + $row_height / 4 &&
          ([$wire isVia] || [$wire getWireShapeType] eq "FOLLOWPIN")} {
        lappend edge_shapes $wire
      }
    }
  }
}
foreach wire $edge_shapes {
  odb::dbSBox_destroy $wire
}
lassign [dict get $areas west_region] - - west_x2 -
lassign [dict get $areas east_region] east_x1 - east_x2 -
odb::dbBlockage_create $block 0 $core_bottom $west_x2 [expr {$core_bottom + $row_height}]
odb::dbBlockage_create $block $east_x1 $core_bottom $east_x2 [expr {$core_bottom + $row_height}]
puts "place: south edge's row left empty: $edge_cells taps and end caps and [llength $edge_shapes] rail shapes taken off"

# Rails on the banks' inner edges
# The bank rows' inner edges (south_top and north_bottom) lie on row boundaries, so
# the rail there ran the whole width of the die along them, half of it inside the
# banks: in top sign-off 4 these were the M2 shorts of VSS with u_bank2 and u_bank3
# and of VDD with u_bank0 and u_bank1, and the lvs short of VDD into u_bank0 and
# u_bank1. Over the banks' span that rail, with the vias that land on it, is taken
# off; outside it, in the regions, it is rebuilt from the rail of the same net two
# rows into the banks' span, which the grid made in region pieces. The channel row
# that had the rail on its bank side loses its taps and end caps there and is kept
# empty by a hard blockage.
set rail_cells 0
set rail_shapes 0
foreach {edge_y into} [list $south_top -1 $north_bottom 1] {
  if {($edge_y - [[$block getCoreArea] yMin]) % $row_height != 0} {
    continue
  }
  set template_y [expr {$edge_y + 2 * $into * $row_height}]
  set taken {}
  set copies {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getWireShapeType] ni {FOLLOWPIN DRCFILL}} {
          continue
        }
        if {[$wire yMin] < $edge_y && [$wire yMax] > $edge_y && [$wire xMax] > $row_west &&
            [$wire xMin] < $row_east} {
          lappend taken $wire
        } elseif {[$wire getWireShapeType] eq "FOLLOWPIN" && [$wire yMin] < $template_y &&
            [$wire yMax] > $template_y} {
          lappend copies [list $swire $wire]
        }
      }
    }
  }
  if {![llength $copies]} {
    error "place: no rail two rows from the banks' edge at [expr {$edge_y / 1000.0}] um to rebuild it from"
  }
  foreach wire $taken {
    odb::dbSBox_destroy $wire
    incr rail_shapes
  }
  set dy [expr {$edge_y - $template_y}]
  foreach entry $copies {
    lassign $entry swire wire
    if {[$wire isVia]} {
      lassign [$wire getViaXY] x y
      odb::dbSBox_create $swire [$wire getBlockVia] $x [expr {$y + $dy}] FOLLOWPIN
    } else {
      odb::dbSBox_create $swire [$wire getTechLayer] [$wire xMin] [expr {[$wire yMin] + $dy}] \
        [$wire xMax] [expr {[$wire yMax] + $dy}] FOLLOWPIN
    }
  }
  set row_y1 [expr {$into < 0 ? $edge_y : $edge_y - $row_height}]
  set row_y2 [expr {$row_y1 + $row_height}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[string match TAPCELL* [[$inst getMaster] getName]] && [$box yMin] >= $row_y1 &&
        [$box yMax] <= $row_y2 && [$box xMin] >= $row_west && [$box xMax] <= $row_east} {
      odb::dbInst_destroy $inst
      incr rail_cells
    }
  }
  odb::dbBlockage_create $block $row_west $row_y1 $row_east $row_y2
}
puts "place: rails on the banks' inner edges: $rail_shapes shapes taken off, $rail_cells taps and end caps"

# Grid shapes over the partitions
# pdngen stops the core grid's M6 straps at the partitions but lets each end reach
# about 1 um into them, to the M7 strap beyond the edge, and keeps a 2 um piece
# with its M6-M7 vias where two banks of a row meet (0.024 um apart): in top
# sign-off 6 these were the 6 M6 shorts with u_bank0, u_bank1 and u_bank2 and the
# lvs short of VDD into u_bank0 and u_bank1. Every supply shape of the top's own
# grid on M2 to M6 is cut back to the partitions' edges here; what is left of a
# shape shorter than 1 um, like the piece in the gap, goes, and so does every via
# whose centre stood on a part taken off, except an M6-M7 via that lands on the
# partition's own M6 supply pin of the same net.
set part_boxes {}
set part_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend part_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    error "place: partition [$inst getName] in orientation $orient"
  }
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net_name [[$iterm getNet] getName]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "M6"} {
          continue
        }
        lassign [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]] gx1 gy1 gx2 gy2
        if {$orient in {MY R180}} {
          lassign [list [expr {$width - $gx2}] [expr {$width - $gx1}]] gx1 gx2
        }
        if {$orient in {MX R180}} {
          lassign [list [expr {$height - $gy2}] [expr {$height - $gy1}]] gy1 gy2
        }
        lappend part_pins [list $net_name [expr {[$box xMin] + $gx1}] [expr {[$box yMin] + $gy1}] \
          [expr {[$box xMin] + $gx2}] [expr {[$box yMin] + $gy2}]]
      }
    }
  }
}
proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax2 > $bx1 && $ax1 < $bx2 && $ay2 > $by1 && $ay1 < $by2}
}
set trim_min 1000
set trimmed 0
set trim_removed 0
set trim_vias 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set cut {}
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getWireShapeType] eq "FOLLOWPIN" ||
          [[$wire getTechLayer] getName] ni {M2 M3 M4 M5 M6}} {
        continue
      }
      set rect [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      set inside {}
      foreach part $part_boxes {
        if {[overlaps $rect $part]} {
          lappend inside $part
        }
      }
      if {![llength $inside]} {
        continue
      }
      # Cut along the shape's long side
      lassign $rect x1 y1 x2 y2
      set horizontal [expr {$x2 - $x1 >= $y2 - $y1}]
      set segments [list [expr {$horizontal ? [list $x1 $x2] : [list $y1 $y2]}]]
      foreach part $inside {
        lassign $part px1 py1 px2 py2
        lassign [expr {$horizontal ? [list $px1 $px2] : [list $py1 $py2]}] p1 p2
        set next {}
        foreach segment $segments {
          lassign $segment s1 s2
          if {$s2 <= $p1 || $s1 >= $p2} {
            lappend next $segment
            continue
          }
          if {$s1 < $p1} {
            lappend next [list $s1 $p1]
          }
          if {$s2 > $p2} {
            lappend next [list $p2 $s2]
          }
        }
        set segments $next
      }
      set layer [$wire getTechLayer]
      set type [$wire getWireShapeType]
      lappend cut $rect
      odb::dbSBox_destroy $wire
      incr trimmed
      foreach segment $segments {
        lassign $segment s1 s2
        if {$s2 - $s1 < $trim_min} {
          incr trim_removed
          continue
        }
        if {$horizontal} {
          odb::dbSBox_create $swire $layer $s1 $y1 $s2 $y2 $type
        } else {
          odb::dbSBox_create $swire $layer $x1 $s1 $x2 $s2 $type
        }
        # The kept part is not "cut"
        lappend kept [expr {$horizontal ? [list $s1 $y1 $s2 $y2] : [list $x1 $s1 $x2 $s2]}]
      }
    }
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        continue
      }
      lassign [$wire getViaXY] vx vy
      set point [list $vx $vy [expr {$vx + 1}] [expr {$vy + 1}]]
      set on_cut 0
      foreach rect $cut {
        if {[overlaps $point $rect]} {
          set on_cut 1
          break
        }
      }
      if {!$on_cut} {
        continue
      }
      set on_kept 0
      foreach rect [expr {[info exists kept] ? $kept : {}}] {
        if {[overlaps $point $rect]} {
          set on_kept 1
          break
        }
      }
      if {$on_kept} {
        continue
      }
      set via [$wire getBlockVia]
      set via [expr {$via eq "NULL" ? [$wire getTechVia] : $via}]
      if {[[$via getBottomLayer] getName] eq "M6"} {
        set on_pin 0
        foreach pin $part_pins {
          if {[lindex $pin 0] eq $net_name && [overlaps $point [lrange $pin 1 end]]} {
            set on_pin 1
            break
          }
        }
        if {$on_pin} {
          continue
        }
      }
      odb::dbSBox_destroy $wire
      incr trim_vias
    }
    unset -nocomplain kept
  }
}
if {$trimmed == 0} {
  error "place: no grid shape of the top reaches into a partition (the grid's M6 ends were expected there)"
}
puts "place: grid shapes over the partitions: $trimmed cut back to the partitions' edges, $trim_removed pieces under 1 um and $trim_vias vias taken off"

# The grid stays in one piece: every strap, patch, tap and end cap reaches the supply
# (on top sign-off 4's grid this stops on VSS, from the bottom row, and on VDD, from
# the fill patches left behind)
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    error "place: $net_name is not in one piece ($message)"
  }
}
puts "place: VDD and VSS each in one piece"

# Cell area and registers of each unit in each area, after placement
proc report_areas {file_name} {
  global areas
  set block [ord::get_db_block]
  set names [dict keys $areas]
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
      lassign [dict get $areas $name] x1 y1 x2 y2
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
  puts $report [format "%-14s %7s %5s  %s" area area_um2 util registers]
  foreach name $names {
    lassign [dict get $areas $name] x1 y1 x2 y2
    set used [expr {[dict exists $area $name] ? [dict get $area $name] / 1e6 : 0.0}]
    set units {}
    foreach unit {u_input u_table u_step u_arbiter u_address u_request u_outside u_queue u_fill u_reset} {
      if {[dict exists $registers $name,$unit]} {
        lappend units "$unit [dict get $registers $name,$unit]"
      }
    }
    puts $report [format "%-14s %7.0f %4.0f%%  %s" $name $used \
      [expr {100 * $used * 1e6 / (double($x2 - $x1) * ($y2 - $y1))}] [join $units ", "]]
  }
  close $report
}
