# Shared steps of the ECO rounds on a routed level: the 1,000 ps revision's rounds, and
# with ECO_REVISION=1040 the closing rounds of a level at its signed-off 1,040 ps period

set level $::env(LEVEL)
set round $::env(ECO_ROUND)
set revision [expr {[info exists ::env(ECO_REVISION)] ? $::env(ECO_REVISION) : 1000}]
# A closing round reads the 1,040 ps constraints and the partitions' 1,040 ps views and
# layouts, and writes build/LEVEL/close; a 1,000 ps round reads the 1,000 ps ones.
if {$revision == 1040} {
  set eco_dir build/$level/close
  set sdc constraints/${level}.func.sdc
  set partition_views final_views
  set partition_lef_dir {build/$partition/final_views}
  set partition_gds_dir {build/$partition}
} else {
  set eco_dir build/eco/$level
  set sdc constraints/${level}_1000.func.sdc
  # The top reads the partitions' 1,000 ps views, which make gathers in build/eco/views
  set partition_views ../eco/views
  set partition_lef_dir build/eco/views
  set partition_gds_dir {build/eco/$partition}
}
set ::env(BUILD_DIR) $eco_dir
set ::env(FLOW_DIR) flow
source flow/common.tcl
set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 4}]
suppress_message STA 1212
file mkdir $eco_dir/logs

# The cell budget counts from the level's 1,040 ps layout: the finish stage's, or the
# last closing round's where the level has them (ECO_ORIGIN)
set origin_path [expr {[info exists ::env(ECO_ORIGIN)] ? $::env(ECO_ORIGIN) : "build/$level/final.odb"}]
set start_db $::env(ECO_START)
set parasitics $::env(ECO_PARASITICS)
set out_path $eco_dir/round$round
set cell_budget_pct 3.0
set slvt_cap_pct 25.0

source flow/vt_swap.tcl

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

# Load and open
proc eco_begin {} {
  global level start_db parasitics sdc origin_path origin before net_before block partition_views
  read_db $start_db
  set block [ord::get_db_block]
  define_corners ss ff
  set views [expr {$level eq "rcu_top" ? $partition_views : "final_views"}]
  read_kit_libs SS ss $views
  read_kit_libs FF ff $views
  set_layers_and_rc
  set_route_layers
  foreach corner {ss ff} {
    read_spef -corner $corner $parasitics/[string toupper $corner].spef
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  eco_report_timing "start"

  # The 3% budget counts from the 1,040 ps database, over every round
  set origin_db [odb::dbDatabase_create]
  odb::read_db $origin_db $origin_path
  set origin [placement_of [[$origin_db getChip] getBlock]]
  odb::dbDatabase_destroy $origin_db
  set before [placement_of $block]
  set net_before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set net_before [$net getName] [net_pins $net]
    }
  }

  remove_fillers
}

# Opened after the threshold swaps: the global router takes every net of a swapped
# cell for changed, and ends by taking its wires away (203 nets on the bank), though
# a swap keeps outline, pins and wires.
proc eco_open_route {} {
  global route_open
  global_route -start_incremental
  set route_open 1
}

# Signal nets with two or more pins and no wires
proc unrouted_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend found $net
    }
  }
  return $found
}

proc eco_report_timing {label} {
  global level round
  set setup [corner_slack ss max]
  set hold [corner_slack ff min]
  set tns [sta::total_negative_slack_cmd max]
  set failing [llength [find_timing_paths -path_delay max -scenes ss -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]]
  puts "eco: $level round $round $label: setup at SS $setup ps (TNS [ps $tns] ps, $failing endpoints),\
    hold at FF $hold ps"
}

# Route the changes and write the round
proc eco_end {} {
  global block before net_before origin out_path level round cell_budget_pct slvt_cap_pct route_open
  eco_report_timing "edited, on sign-off's parasitics"
  # A round of swaps alone opens the incremental route here, with nothing to change
  if {![info exists route_open]} {
    eco_open_route
  }

  # A swap keeps outline, pins and wires, so only new cells and cells of another
  # width may move; the rest stay locked through legalization.
  set held {}
  set free {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![is_cell [$inst getMaster]]} {
      continue
    }
    if {[dict exists $before $name]} {
      set old [[ord::get_db] findMaster [lindex [dict get $before $name] 0]]
      if {[$old getWidth] == [[$inst getMaster] getWidth] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
        continue
      }
    }
    lappend free $name
  }
  if {[llength $free]} {
    set_placement_padding -instances $free -left 1 -right 1
    legalize
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # Wires of every net whose pins changed or touch a moved cell
  set touched [dict create]
  set now [placement_of $block]
  dict for {name place} $now {
    if {[dict exists $before $name] && [lrange [dict get $before $name] 1 end] eq [lrange $place 1 end]
        && [[[ord::get_db] findMaster [lindex $place 0]] getWidth] ==
           [[[ord::get_db] findMaster [lindex [dict get $before $name] 0]] getWidth]} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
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
  puts "eco: [dict size $touched] nets lose their wires"
  global_route -end_incremental

  # A pin left without an access point (DRT-1231) on an untouched net next to a
  # changed one takes that net's wires too, at most four times.
  set unrouted [llength [unrouted_nets]]
  if {$unrouted} {
    puts "eco: $unrouted nets to route"
    for {set attempt 1} {1} {incr attempt} {
      if {![catch {route_detail $out_path.drc.rpt} message]} {
        break
      }
      set found [regexp -all -inline {DRT-1231\] Pin (\S+)/(\S+) does not have access point} \
        [exec cat $::env(ECO_LOG)]]
      if {$attempt >= 4 || [llength $found] < 3} {
        error "eco: detailed routing failed: $message"
      }
      set inst [$block findInst [lindex $found end-1]]
      set net [[$inst findITerm [lindex $found end]] getNet]
      odb::dbWire_destroy [$net getWire]
      puts "eco: DRT-1231 on [lindex $found end-1]/[lindex $found end], net [$net getName] routed again"
    }
  } else {
    puts "eco: every net keeps its wires, so detailed routing is left out"
  }
  if {[set unrouted [llength [unrouted_nets]]]} {
    error "eco: $unrouted nets are left without wires"
  }

  # Fill and supplies, as the finish stage places them
  set fillers {}
  foreach vt {R L SL} {
    lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
  }
  filler_placement $fillers
  check_placement -verbose
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect

  write_db $out_path.odb
  write_def $out_path.def
  eco_write_gds

  # Counts, this round and since the 1,040 ps database
  set now [placement_of $block]
  foreach {label reference} [list "round $round" $before "since 1,040 ps" $origin] {
    set counts [dict create added 0 removed 0 swapped 0 resized 0 moved 0]
    dict for {name place} $now {
      if {![dict exists $reference $name]} {
        dict incr counts added
        continue
      }
      set old [dict get $reference $name]
      if {[lindex $old 0] ne [lindex $place 0]} {
        dict incr counts [expr {[base_of [lindex $old 0]] eq [base_of [lindex $place 0]] ? "swapped" : "resized"}]
      }
      if {[lrange $old 1 end] ne [lrange $place 1 end]} {
        dict incr counts moved
      }
    }
    dict for {name place} $reference {
      if {![dict exists $now $name]} {
        dict incr counts removed
      }
    }
    puts "eco: $label: [dict get $counts swapped] cells swapped, [dict get $counts resized] resized,\
      [dict get $counts added] added, [dict get $counts moved] moved, [dict get $counts removed] removed"
  }
  set spent [expr {[dict get $counts added] + [dict get $counts moved]}]
  set budget [expr {int($cell_budget_pct / 100.0 * [dict size $origin])}]
  puts [format "eco: added and moved since 1,040 ps: %d of a budget of %d (%.2f%% of %d cells, limit %.0f%%)" \
    $spent $budget [expr {100.0 * $spent / [dict size $origin]}] [dict size $origin] $cell_budget_pct]
  set slvt [slvt_count]
  puts [format "eco: SLVT %d of %d cells (%.1f%%, cap %.0f%%)" \
    $slvt [dict size $now] [expr {100.0 * $slvt / [dict size $now]}] $slvt_cap_pct]
  if {$spent > $budget} {
    error "eco: $spent cells added or moved, over the budget of $budget"
  }
  if {100.0 * $slvt / [dict size $now] > $slvt_cap_pct} {
    error "eco: SLVT share over the cap of $slvt_cap_pct%"
  }
}

# GDS
# KLayout finds the LEFs from the technology file, so a copy with absolute paths is
# written next to the DEF, as in the finish stage. Cells stay instances.
proc eco_write_gds {} {
  global platform level partitions out_path partition_lef_dir partition_gds_dir
  set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  lappend lef_files $platform/lef/fakeram_256x64.lef $platform/lef/fakeram_256x128.lef
  set gds_files {}
  foreach vt {R L SL} {
    lappend gds_files $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
  }
  # The top streams the partitions' layouts of its own revision
  if {$level eq "rcu_top"} {
    foreach partition $partitions {
      lappend lef_files [file normalize [subst $partition_lef_dir]/$partition.lef]
      lappend gds_files [file normalize [subst $partition_gds_dir]/final.gds]
    }
  }
  set technology [exec cat $platform/KLayout/asap7.lyt]
  set lef_entries [join [lmap path $lef_files {string cat "<lef-files>" $path "</lef-files>"}] "\n   "]
  regsub {<lef-files>[^<]*</lef-files>} $technology $lef_entries technology
  regsub {<base-path>[^<]*</base-path>} $technology "<base-path>$platform/KLayout</base-path>" technology
  set lyt [open $out_path.lyt w]
  puts $lyt $technology
  close $lyt

  set ::env(GDS_ALLOW_EMPTY) {fakeram_.*}
  exec klayout -zz -rd design_name=$level -rd in_def=$out_path.def \
    -rd in_files=[join $gds_files " "] -rd seal_file= -rd out_file=$out_path.gds \
    -rd tech_file=$out_path.lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py > $out_path.stream.log 2>@1
  puts [exec tail -n 3 $out_path.stream.log]
}
