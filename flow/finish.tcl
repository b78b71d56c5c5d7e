# Finishing stage: hold on extracted parasitics, antennas, fill cells, supplies, final database, DEF and GDS

source $::env(FLOW_DIR)/common.tcl
set_thread_count 8
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212
read_db $build_dir/route.odb
define_corners ss ff
read_kit_libs SS ss final_views
read_kit_libs FF ff final_views
set db [ord::get_db]
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set_layers_and_rc
set_route_layers

# Port nets named like a flop
# A flop named like its output bit (grd_x[0]) makes the SPEF reader take that port
# net's nodes (grd_x[0]:1) for pins of the flop, so such nets are renamed. Ports,
# flops and wires keep their names.
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$block findInst [string map {[ \\[ ] \\]} [$net getName]]] ne "NULL"} {
    $net rename "[string trim [regsub -all {[][]} [$net getName] _] _]_port"
    incr renamed
  }
}
puts "finish: $renamed port nets renamed apart from flops"

# Hold on extracted parasitics
# The route stage repairs hold on global-route estimates, and extraction can take a
# few ps off a short path. Extraction drops the router's patches from the wires it
# reads, so it runs on a copy in a session of its own. A miss at FF gets hold
# buffers, which alone may move, and the nets they touch are routed again.
write_db $build_dir/logs/finish_extract.odb
set spef $build_dir/logs/finish.spef
set extract [open $build_dir/logs/finish_extract.tcl w]
puts $extract "read_db $build_dir/logs/finish_extract.odb"
puts $extract "define_process_corner -ext_model_index 0 X"
puts $extract "extract_parasitics -ext_model_file $platform/rcx_patterns.rules"
puts $extract "write_spef $spef"
close $extract
exec openroad -no_init -no_splash -threads 8 -exit $build_dir/logs/finish_extract.tcl \
  > $build_dir/logs/finish_extract.log 2>@1
foreach sta_corner {ss ff} {
  read_spef -corner $sta_corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set routed_setup [corner_slack ss max]
set routed_hold [corner_slack ff min]
set hold_buffers 0
set eco_cells 0
# ECO round on extracted parasitics
# A miss that the route stage left on its estimates (a few ps of setup on an input
# register, a slew just over the limit on a port net, or a hold path that extraction
# shortened) is repaired here: slew and capacitance with a margin, then setup, then
# hold. Only new and resized cells may move; every net whose connections changed,
# or that touches a cell that moved, loses its wires and is routed again.
#
# The top's round repairs hold alone, after threshold swaps for setup (below). On top
# back end 10 (0 router violations after the route stage) the full round changed 167
# cells and 271 nets twice, and both times the router then stopped improving: at
# 1,990 violations for ten passes, and, with the freed net's global route, at 2,182
# to 2,197 for eleven, when the stage was stopped.
set setup_target [expr {[info exists finish_setup_margin_ps] ? $finish_setup_margin_ps : 10}]
set hold_only [expr {$level eq "rcu_top"}]
set swapped_setup $routed_setup
set swapped_hold $routed_hold
if {$hold_only} {
  # Threshold swaps for setup
  # The top's setup misses are mended by threshold swaps alone (flow/vt_swap.tcl): a
  # swapped cell keeps its outline, pins and wires, so the routing stands. Each
  # failing path's slowest stage that still has a faster flavour goes one flavour
  # faster, within the SLVT cap, and a swap that takes hold below the floor is undone.
  # Hold misses at SS or FF then get the round, with hold buffers alone.
  if {$routed_setup < $setup_target} {
    source $::env(FLOW_DIR)/vt_swap.tcl
    set slvt_cap_pct 25.0
    eco_faster_paths $setup_target 3
    set swapped_setup [corner_slack ss max]
    set swapped_hold [corner_slack ff min]
    puts "finish: after threshold swaps setup at SS $swapped_setup ps, hold at FF $swapped_hold ps"
  }
  # A path that swaps cannot mend gets its cells sized up in the round. In back end
  # 14 the result queue's gate enables missed by 18.3 ps with every cell on them
  # SLVT but the gate itself, whose setup time (87.4 ps at SS) follows the 149 ps
  # slew of a BUFx3 driving 19 enables.
  set size_round [expr {$swapped_setup < 0}]
  set eco_round [expr {$size_round || min([corner_slack ss min], [corner_slack ff min]) < 0}]
} else {
  set eco_round [expr {$routed_hold < 0 || $routed_setup < $setup_target}]
}
if {$eco_round} {
  proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set net_before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set net_before [$net getName] [net_pins $net]
    }
  }
  # The repair needs the incremental global route open, since every change calls
  # back into it (a crash in its dirty-net callback without it). The global routes
  # that it reads back from a routed database are incomplete, so a move that
  # rebuilds a net's tree from them fails (RSZ-0074 on the bank, see below).
  # Nets that the repair changes are estimated from placement, and all others keep
  # their extracted parasitics.
  global_route -start_incremental
  estimate_parasitics -placement
  foreach sta_corner {ss ff} {
    read_spef -corner $sta_corner $spef
  }
  if {!$hold_only} {
    repair_design -slew_margin 10 -cap_margin 10
  }
  if {!$hold_only && [corner_slack ss max] < $setup_target} {
    # Removing, adding or cloning a buffer rebuilds the net's tree from its global
    # route (RSZ-0074 on the bank), so the round sizes cells, swaps threshold
    # voltages and swaps pins.
    repair_timing -setup -setup_margin $setup_target -repair_tns 100 \
      -skip_buffering -skip_buffer_removal -skip_gate_cloning
  }
  if {$hold_only && $size_round} {
    repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
      -skip_buffering -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap -skip_size_down
    puts "finish: after sizing setup at SS [corner_slack ss max] ps"
  }
  repair_timing -hold -hold_margin 4 -max_buffer_percent 5
  # A cell swapped for another threshold voltage keeps its outline and pins, so it
  # stays in place with its wires; only new cells and cells of another width move.
  # Padding the swapped cells as well moved twelve of them on the bank, and the
  # router then left 109 violations around them.
  set held {}
  set added {}
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![dict exists $before $name]} {
      lappend added $name
      continue
    }
    set old_master [[ord::get_db] findMaster [lindex [dict get $before $name] 0]]
    if {$old_master ne $master && [$old_master getWidth] != [$master getWidth]} {
      lappend added $name
      continue
    }
    if {$old_master ne $master} {
      incr swapped
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  puts "finish: [llength $added] new or resized cells, $swapped cells swapped in place"
  # A hold buffer legalized against a routed flop took away its SE pin's last
  # access point (DRT-1231 on the bank), so new and resized cells keep a site
  # clear each side.
  # On the top one site was not enough: a hold buffer left a flop's SE pin without an
  # access point in top back end 10 (DRT-1231), so the top keeps two.
  set padding [expr {$level eq "rcu_top" ? 2 : 1}]
  if {[llength $added]} {
    set_placement_padding -instances $added -left $padding -right $padding
  }
  legalize
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      incr eco_cells
    }
    if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] eq \
        [list [$inst getLocation] [$inst getOrient]] && [[$inst getMaster] getWidth] ==
        [[[ord::get_db] findMaster [lindex [dict get $before $name] 0]] getWidth]} {
      continue
    }
    if {![dict exists $before $name]} {
      incr eco_cells
    }
    if {![dict exists $before $name] && [string match *hold* $name]} {
      incr hold_buffers
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && (![dict exists $net_before [$net getName]] ||
        [dict get $net_before [$net getName]] ne [net_pins $net])} {
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "finish: ECO round changed or added $eco_cells cells and routes [dict size $touched] nets again"
  global_route -end_incremental
  # The router can stop on a pin without an access point (DRT-1231) on a net that
  # the round did not touch, next to one that it did (a flop's SE pin on the bank).
  # That net then loses its wires too, and the router starts again, at most four times.
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {route_detail $reports/finish_drc.rpt} message]} {
      break
    }
    set log [exec cat $build_dir/logs/finish.log]
    set found [regexp -all -inline {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $log]
    if {$attempt >= 4 || ![string match *DRT-1231* $message] || [llength $found] < 3} {
      error "finish: detailed routing of the ECO round failed: $message"
    }
    set inst [$block findInst [lindex $found end-1]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [lindex $found end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
      error "finish: DRT-1231 on [lindex $found end-1]/[lindex $found end], whose net has no wires to take away"
    }
    # On the top the net gets a global route again, as the round's own nets did. In top
    # back end 10 the router, run again on such a net without one, stayed at 1,990
    # violations from its fourth pass to its fourteenth, where the stage was stopped (the
    # report of where they lay is written only at the end, so the cause was not read).
    # The sampling partition takes this retry without it (on u_normal.half_unit[45]/SE)
    # and its router converges (sampling sign-off 8), so it keeps its database.
    if {$level eq "rcu_top"} {
      global_route -start_incremental
    }
    odb::dbWire_destroy [[$iterm getNet] getWire]
    if {$level eq "rcu_top"} {
      global_route -end_incremental
    }
    puts "finish: DRT-1231 on [lindex $found end-1]/[lindex $found end], net [[$iterm getNet] getName] routed again"
  }
}
puts "finish: on extracted parasitics setup at SS $routed_setup ps, hold at FF $routed_hold ps;\
  $eco_cells cells changed or added, $hold_buffers of them hold buffers"

# Antennas
# The ASAP7 technology LEF has no antenna rules, so we expect none here.
check_antennas -report_file $reports/antenna.rpt
set antenna_nets [ant::antenna_violation_count]
if {$antenna_nets > 0} {
  error "finish: $antenna_nets antenna violations, see $reports/antenna.rpt"
}

# Fill and supplies
# Each gap takes fill of its neighbours' threshold voltage, so all three flavours are offered.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Supply vias over the partitions
# The grid generator left M6-M7 vias of the top's VSS over u_bank1 and u_bank3 at
# x 194.704 um that land on no M6 of the top or of the bank (top sign-off 7, two
# shorts with the banks' obstructions). Over a partition the top keeps only M6-M7
# vias on the partition's own supply pins of the same net.
if {$level eq "rcu_top"} {
  set part_boxes {}
  set part_pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend part_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set orient [$inst getOrient]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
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
          lappend part_pins [list [[$iterm getNet] getName] [expr {[$box xMin] + $gx1}] \
            [expr {[$box yMin] + $gy1}] [expr {[$box xMin] + $gx2}] [expr {[$box yMin] + $gy2}]]
        }
      }
    }
  }
  set stray_vias 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          continue
        }
        lassign [$wire getViaXY] vx vy
        set inside 0
        foreach part $part_boxes {
          lassign $part x1 y1 x2 y2
          if {$vx > $x1 && $vx < $x2 && $vy > $y1 && $vy < $y2} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          continue
        }
        set via [$wire getBlockVia]
        set via [expr {$via eq "NULL" ? [$wire getTechVia] : $via}]
        set on_pin 0
        if {[[$via getBottomLayer] getName] eq "M6"} {
          foreach pin $part_pins {
            lassign $pin pin_net x1 y1 x2 y2
            if {$pin_net eq $net_name && $vx >= $x1 && $vx <= $x2 && $vy >= $y1 && $vy <= $y2} {
              set on_pin 1
              break
            }
          }
        }
        if {!$on_pin} {
          odb::dbSBox_destroy $wire
          incr stray_vias
        }
      }
    }
  }
  puts "finish: $stray_vias supply vias over the partitions on no pin of theirs taken off"
  foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name} message]} {
      error "finish: $net_name is not in one piece ($message)"
    }
  }
}

write_db $build_dir/final.odb
write_def $build_dir/final.def

# Top M7 tracks
# Signal wires and vias on M7 must stay off every track 3k+2, which the chip level owns.
set dbu [$block getDbUnitsPerMicron]
if {$level eq "rcu_top"} {
  set grid [$block findTrackGrid [[$db getTech] findLayer M7]]
  # The route stage keeps only tracks 3k and 3k+1 in the grid (two patterns of three
  # pitches), so the reserved tracks count in the layer's own pitch from the grid's origin.
  lassign [$grid getGridPatternX 0] origin count grid_pitch
  set pitch [[[$db getTech] findLayer M7] getPitch]
  set def_text [exec cat $build_dir/final.def]
  set nets [string range $def_text [string first "\nNETS " $def_text] end]
  set on_free_track 0
  foreach {match x} [regexp -all -inline {M7 \( (-?\d+) } $nets] {
    if {($x - $origin) % (3 * $pitch) == 2 * $pitch} {
      incr on_free_track
    }
  }
  puts "finish: $on_free_track M7 signal points on tracks 3k+2"
  if {$on_free_track > 0} {
    error "finish: M7 signal wiring on tracks reserved for the chip level"
  }
}

# GDS
# KLayout finds the LEFs from the technology file, so we write our own copy with absolute
# paths next to the DEF. Cells stay instances. The fakerams have no layout.
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lef_files $platform/lef/fakeram_256x64.lef $platform/lef/fakeram_256x128.lef
set gds_files {}
foreach vt {R L SL} {
  lappend gds_files $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
if {$level eq "rcu_top"} {
  foreach partition $partitions {
    lappend lef_files [file normalize build/$partition/final_views/$partition.lef]
    lappend gds_files [file normalize build/$partition/final.gds]
  }
}
set technology [exec cat $platform/KLayout/asap7.lyt]
set lef_entries [join [lmap path $lef_files {string cat "<lef-files>" $path "</lef-files>"}] "\n   "]
regsub {<lef-files>[^<]*</lef-files>} $technology $lef_entries technology
regsub {<base-path>[^<]*</base-path>} $technology "<base-path>$platform/KLayout</base-path>" technology
set lyt [open $build_dir/final.lyt w]
puts $lyt $technology
close $lyt

set ::env(GDS_ALLOW_EMPTY) {fakeram_.*}
exec klayout -zz -rd design_name=$level -rd in_def=$build_dir/final.def \
  -rd in_files=[join $gds_files " "] -rd seal_file= -rd out_file=$build_dir/final.gds \
  -rd tech_file=$build_dir/final.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py > $build_dir/logs/stream.log 2>@1
puts [exec tail -n 5 $build_dir/logs/stream.log]

# Summary
set core [$block getCoreArea]
set cells 0
set cell_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[string match FILLER* [$master getName]]} {
    continue
  }
  set placed_area [expr {$placed_area + $area}]
  if {![string match TAPCELL* [$master getName]] && ![$master isBlock]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set summary [open $reports/final_summary.txt w]
puts $summary "level $level"
puts $summary [format "cells %d" $cells]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * $placed_area / $core_area}]]
puts $summary "antenna_violations $antenna_nets"
puts $summary "routed_setup_ss_ps $routed_setup"
puts $summary "routed_hold_ff_ps $routed_hold"
puts $summary "swapped_setup_ss_ps $swapped_setup"
puts $summary "swapped_hold_ff_ps $swapped_hold"
puts $summary "eco_cells $eco_cells"
puts $summary "hold_buffers $hold_buffers"
close $summary
puts [exec cat $reports/final_summary.txt]
