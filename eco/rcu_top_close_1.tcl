# rcu_top closing round 1 at 1,040 ps
#
# Top sign-off 9 (back end 16) failed three items, and flat timing one more; this round
# mends them on the routed database, so that every other figure of that layout stands.
#  - IR: drop of 1.37% (VDD) and 1.73% (VSS) against 1.3%, in the south channel under
#    its pin stretch (177.5 to 210.1 um), where the place stage took the M5 straps off
#    so that the partitions' pins can cross the channel on M5. The rails there are fed
#    only from the straps on either side, 32 um apart. Everywhere else the drop stayed
#    under 1.04%. The pins leave a gap of 3.05 um in the middle of each stretch (192.31
#    to 195.36 um, where the two banks of a row meet), which the place stage merged into
#    the stretch; the strap pair that the grid had there is put back, with its vias,
#    halving the rails' unfed length. Signal wires that the new shapes cross are left to
#    the detailed router.
#  - Slew: 55 SE pins of the ray table's clock gates read up to 0.386 ns at SS against
#    0.32 ns. The tree stage cloned each gate for each group of its registers and hung
#    every clone's SE on the gate's own net after placement's repair, and repair_design,
#    run again on sign-off's parasitics, leaves these pins alone. Each such net gets a
#    buffer for each group of nearby loads. The input of wire3901, on the way to
#    scan_out[3], read 0.386 ns: its 200 um wire goes west along the north channel and
#    north along the west region round u_bank0, and gets a buffer at the corner.
#  - Flat timing at SS, func: scan_in[4] to a register behind u_bank1/scan_in[0] missed
#    by 4.8 ps, where the top's timing with the partition's view gave it 95 ps.
#  - Slack: u_bank3/scan_out[1] to scan_out[13] missed by 1.7 ps, its cells all SLVT.
#    The last two get a buffer each (step 3).

source eco/eco.tcl
eco_begin
# Every edit below changes nets, so the incremental global route is open from the start
eco_open_route
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# New buffers take names with this round's prefix
set new_count 0
proc new_buffer {master_name x y} {
  global block db new_count
  set inst [odb::dbInst_create $block [$db findMaster $master_name] close1_buf_$new_count]
  set net [odb::dbNet_create $block close1_net_$new_count]
  incr new_count
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  list $inst $net
}

# Loads {iterm x y} split in halves along their longer side until each group holds
# at most size loads within a half perimeter of span (dbu)
proc split_loads {loads size span} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $size && $width + $height <= $span} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_loads [lrange $sorted $half end] $size $span]
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Slew at a pin, the worst of its edges and corners (ps, the SDC's unit)
proc pin_slew {pin} {
  get_property $pin slew_max
}

# 1. Slew on the clock gates' SE nets
set limit_ps 320
set se_nets [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm SE]
  if {[pin_slew [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name==SE"]] > 0.9 * $limit_ps} {
    dict set se_nets [[$iterm getNet] getName] [$iterm getNet]
  }
}
set se_buffers 0
dict for {name net} $se_nets {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[iterm_center $iterm]]
    }
  }
  foreach group [split_loads $loads 12 [expr {30 * $dbu}]] {
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
    lassign [new_buffer BUFx4f_ASAP7_75t_R $x $y] buffer group_net
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $group_net
    }
    [$buffer findITerm A] connect $net
    incr se_buffers
  }
  puts "eco: SE net $name, [llength $loads] loads, split for buffers"
}
puts "eco: [dict size $se_nets] clock gate SE nets over 90% of the slew limit, $se_buffers buffers"

# 2. Pins on the paths that missed, and the long wire to scan_out[3]
# u_bank3/scan_out[1] drives 26 fF of wire to the first buffer on its way to
# scan_out[13], which makes the partition's own output stage slow; a buffer beside the
# pin takes that load. u_bank1/scan_in[0] is reached over 39 fF from the port buffer of
# scan_in[4], with 0.50 ns of slew, beyond the range that the partition's view was
# characterised over; flat timing (flat-timing-1040 on top sign-off 9's netlists and
# parasitics) read its path 100 ps slower than the view and missed by 4.8 ps. That
# wire gets a buffer halfway.
proc buffer_pin {inst_name pin_name where} {
  global block
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set net [$iterm getNet]
  lassign [iterm_center $iterm] px py
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  if {$driver ne ""} {
    lassign [iterm_center $driver] dx dy
  }
  switch $where {
    beside {
      set x $px
      set y $py
    }
    halfway {
      set x [expr {($px + $dx) / 2}]
      set y [expr {($py + $dy) / 2}]
    }
    corner {
      # Where a wire that leaves its driver along x turns towards its load
      set x $px
      set y $dy
    }
  }
  lassign [new_buffer BUFx4f_ASAP7_75t_R $x $y] buffer buffer_net
  if {[$iterm isOutputSignal]} {
    # The pin drives the buffer, and the buffer the net's loads
    $iterm disconnect
    $iterm connect $buffer_net
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $buffer_net
    [$buffer findITerm Y] disconnect
    [$buffer findITerm Y] connect $net
  } else {
    $iterm disconnect
    $iterm connect $buffer_net
    [$buffer findITerm A] connect $net
  }
  puts [format "eco: buffer %s %s/%s at %.1f %.1f um" $where $inst_name $pin_name \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
buffer_pin u_bank3 scan_out\[1\] beside
buffer_pin u_bank1 scan_in\[0\] halfway
buffer_pin wire3901 A corner

# 3. Straps in the pin gaps of the stretches
# In each channel, the gaps between the partitions' pins that are wider than gap_min
# and lie where the place stage took straps off get back the strap pair of the grid's
# own pitch that fits inside with strap_clearance to the pins on either side. Its
# shapes are those of the nearest strap pair that stands, moved by whole pitches: the
# M5 straps and every via and pad on them within the channel, but the M6 to M7 vias.
set strap_pitch [expr {round(5.4 * $dbu)}]
set gap_min [expr {2 * $dbu}]
set strap_clearance [expr {round(0.2 * $dbu)}]
set tech [$db getTech]
set m5 [$tech findLayer M5]
proc box_of {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
lassign [box_of u_bank2] row_west - - south_top
lassign [box_of u_bank1] - north_bottom row_east -
lassign [box_of u_sample] - bar_bottom - bar_top
proc strap_boxes {net_name y1 y2} {
  global block m5 row_west row_east
  set boxes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m5 && [$wire yMin] < $y2 && [$wire yMax] > $y1 &&
          [$wire xMin] >= $row_west && [$wire xMax] <= $row_east} {
        lappend boxes [list [$wire xMin] [$wire xMax]]
      }
    }
  }
  lsort -integer -index 0 -unique $boxes
}
set added_pairs 0
foreach {channel y1 y2} [list south $south_top $bar_bottom north $bar_top $north_bottom] {
  # Pins of the partitions at the channel, as x spans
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
      if {[$box yMax] >= $y1 && [$box yMin] <= $y2 && [$box xMax] > $row_west && [$box xMin] < $row_east} {
        lappend spans [list [$box xMin] [$box xMax]]
      }
    }
  }
  set spans [lsort -integer -index 0 $spans]
  set vdd [strap_boxes VDD $y1 $y2]
  set vss [strap_boxes VSS $y1 $y2]
  # A VDD strap and the VSS strap within 1 um of it make a pair, which spans pair_left
  # to pair_right from the VDD strap's west edge
  set pair_left ""
  foreach vdd_strap $vdd {
    foreach strap $vss {
      if {abs([lindex $strap 0] - [lindex $vdd_strap 0]) < $dbu} {
        set pair_left [expr {min([lindex $strap 0], [lindex $vdd_strap 0]) - [lindex $vdd_strap 0]}]
        set pair_right [expr {max([lindex $strap 1], [lindex $vdd_strap 1]) - [lindex $vdd_strap 0]}]
      }
    }
  }
  if {$pair_left eq ""} {
    error "eco: no VSS strap beside a VDD strap in the $channel channel"
  }
  set reach [lindex $spans 0 1]
  foreach span [lrange $spans 1 end] {
    lassign $span next_min next_max
    set gap_left $reach
    set reach [expr {max($reach, $next_max)}]
    if {$next_min - $gap_left < $gap_min} {
      continue
    }
    # Only a gap in a stretch, where the standing straps on either side are more
    # than two pitches apart, takes a pair
    set left_strap ""
    set right_strap ""
    foreach strap $vdd {
      if {[lindex $strap 1] <= $gap_left} {
        set left_strap [lindex $strap 0]
      } elseif {$right_strap eq "" && [lindex $strap 0] >= $gap_left} {
        set right_strap [lindex $strap 0]
      }
    }
    if {$left_strap eq "" || $right_strap eq "" || $right_strap < $next_min ||
        $right_strap - $left_strap <= 2 * $strap_pitch} {
      continue
    }
    # The nearest standing pair, and the whole-pitch place of its twin in the gap
    set source ""
    foreach strap $vdd {
      set shift [expr {round(double($gap_left + $strap_clearance - [lindex $strap 0]) / $strap_pitch)}]
      for {set k [expr {$shift - 1}]} {$k <= $shift + 1} {incr k} {
        set x1 [expr {[lindex $strap 0] + $k * $strap_pitch + $pair_left}]
        set x2 [expr {[lindex $strap 0] + $k * $strap_pitch + $pair_right}]
        if {$x1 - $gap_left >= $strap_clearance && $next_min - $x2 >= $strap_clearance &&
            ($source eq "" || abs($k) < abs([lindex $source 1]))} {
          set source [list $strap $k]
        }
      }
    }
    if {$source eq ""} {
      puts [format "eco: %s channel pin gap %.3f to %.3f um takes no strap pair" $channel \
        [expr {$gap_left / double($dbu)}] [expr {$next_min / double($dbu)}]]
      continue
    }
    lassign $source strap k
    set dx [expr {$k * $strap_pitch}]
    set sx1 [expr {[lindex $strap 0] + $pair_left}]
    set sx2 [expr {[lindex $strap 0] + $pair_right}]
    set copied 0
    foreach net_name {VDD VSS} {
      set net [$block findNet $net_name]
      set new_swire [odb::dbSWire_create $net ROUTED]
      foreach swire [$net getSWires] {
        if {$swire eq $new_swire} {
          continue
        }
        foreach wire [$swire getWires] {
          set cx [expr {([$wire xMin] + [$wire xMax]) / 2}]
          set cy [expr {([$wire yMin] + [$wire yMax]) / 2}]
          if {$cx < $sx1 || $cx > $sx2 || $cy < $y1 || $cy > $y2} {
            continue
          }
          if {[$wire isVia]} {
            set via [$wire getBlockVia]
            set via [expr {$via eq "NULL" ? [$wire getTechVia] : $via}]
            if {[[$via getBottomLayer] getName] in {M1 M6}} {
              continue
            }
            lassign [$wire getViaXY] vx vy
            odb::dbSBox_create $new_swire $via [expr {$vx + $dx}] $vy STRIPE
          } else {
            if {[$wire getWireShapeType] eq "FOLLOWPIN" || [[$wire getTechLayer] getName] eq "M7"} {
              continue
            }
            odb::dbSBox_create $new_swire [$wire getTechLayer] [expr {[$wire xMin] + $dx}] \
              [expr {max([$wire yMin], $y1)}] [expr {[$wire xMax] + $dx}] [expr {min([$wire yMax], $y2)}] STRIPE
          }
          incr copied
        }
      }
    }
    incr added_pairs
    puts [format "eco: %s channel pin gap %.3f to %.3f um, strap pair at %.3f um (%d pitches from %.3f um), %d shapes" \
      $channel [expr {$gap_left / double($dbu)}] [expr {$next_min / double($dbu)}] \
      [expr {($sx1 + $dx) / double($dbu)}] $k [expr {$sx1 / double($dbu)}] $copied]
  }
}
if {$added_pairs == 0} {
  error "eco: no strap pair put back in a pin gap"
}

# 4. Setup: threshold swaps until every endpoint has 5 ps
sta::arrivals_invalid
sta::delays_invalid
eco_report_timing "edited, before the swaps"
eco_faster_paths 5 5

sta::arrivals_invalid
sta::delays_invalid
eco_end
