# Clock tree stage: one tree for registers and memories, then setup and hold repair at SS and FF

source $::env(FLOW_DIR)/common.tcl
set_thread_count 8
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212
read_db $build_dir/scan.odb
define_corners ss ff
read_kit_libs SS ss final_views
read_kit_libs FF ff final_views
set db [ord::get_db]
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

read_sdc $::env(SDC)
set_layers_and_rc
# The platform estimates clock wires at 51 ohm/um, and the tree will run on M5 with 19.
set_wire_rc -clock -layer M5

# Clock gate clones
# The builder gives each clock gate a subtree of its own and balances it as one sink.
# At the top a gate's registers spread along a channel, so the subtree is three levels
# deep and the gate is clocked 400 ps ahead of the registers that launch its enable.
# Such a gate is cloned for each group of nearby registers, so that every clone drives
# one leaf and is clocked with the registers around it.
if {[info exists gate_group_size]} {
  proc split_sinks {sinks} {
    global gate_group_size gate_group_span
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $gate_group_size && $width + $height <= $gate_group_span} {
      return [list $sinks]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] [split_sinks [lrange $sorted $half end]]
  }

  proc group_center {group} {
    set count [llength $group]
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double($count))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double($count))}]
    list $x $y
  }

  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set clone_count 0
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {[llength $sinks] == 0} {
      continue
    }
    set groups [split_sinks $sinks]
    $gate setLocation {*}[group_center [lindex $groups 0]]
    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$index"]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_clone_$index"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      $clone setLocation {*}[group_center $group]
      $clone setPlacementStatus PLACED
      incr clone_count
    }
  }
  puts "cts: [llength $gates] clock gates, $clone_count clones"

  # The builder takes a clock gate for a macro, and clusters macros in fours over
  # hundreds of um, so the gates' tree came out 1.1 to 1.5 ns deep (top back end 2).
  # The floorplan along the data flow still needs this: built without the clones and
  # proxies on top place 34, the tree left hold misses that repair could not buffer
  # (RSZ-0060, maximum buffer count), where the stage as written ended at +8.6 ps.
  # While the tree is built, each gate's clock pin is stood in for by a flop at its
  # place, which the builder clusters with the registers. Each clone then drives its
  # group of registers without a tree, sized for the group.
  set gate_proxies {}
  set proxy_master [$db findMaster DFFHQNx1_ASAP7_75t_R]
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set sink_count [llength [[[$gate findITerm GCLK] getNet] getITerms]]
    # ICGx1 with four registers 20 um apart gave 68 ps of clock slew at TT (limit 60)
    # on top sign-off 6, on 5.1 fF of routed wire; ICGx2 is the smallest size used
    set size [expr {$sink_count <= 11 ? 2 : 3}]
    $gate swapMaster [$db findMaster ICGx${size}_ASAP7_75t_R]
    set proxy [odb::dbInst_create $block $proxy_master "cts_proxy_[llength $gate_proxies]"]
    $proxy setLocation {*}[$gate getLocation]
    $proxy setPlacementStatus PLACED
    set clock_pin [$gate findITerm CLK]
    [$proxy findITerm CLK] connect [$clock_pin getNet]
    $clock_pin disconnect
    lappend gate_proxies [list $gate $proxy]
  }
  legalize
}

# Tree
# The builder would give the fakerams a macro tree of their own, clocked well ahead of
# the registers. We show them to it as ordinary sinks, so they join the register tree,
# and restore their class right after.
set memories {}
foreach name {fakeram_256x64 fakeram_256x128} {
  set master [$db findMaster $name]
  if {$master ne "NULL" && [$master isBlock]} {
    $master setType CORE
    lappend memories $master
  }
}
# Leaf clusters of 12 flops within 15 um halved the sampling partition's spread of
# arrivals (26 ps against 60). The bank was closed with clusters of 16 within 20 um.
if {$level eq "rcu_bank"} {
  set cluster {16 20}
} else {
  set cluster {12 15}
}
# Buffers every 30 um made the top's register tree ten levels and 730 ps deep
# (top back end 3), so there they stand further apart.
set buffer_distance [expr {$level eq "rcu_top" ? 90 : 30}]
# A level that sets clock_trunk_step gets a trunk along its channels and one tree per
# area (flow/clock_trunk.tcl); the others get one tree from each clock port.
set tree_nets {}
if {[info exists clock_trunk_step]} {
  source $::env(FLOW_DIR)/clock_trunk.tcl
  set tree_nets [trunk_build clk $clock_trunk_bar \
    [expr {round($clock_trunk_step * [$block getDbUnitsPerMicron])}]]
  foreach port $clock_trunk_other_ports {
    lappend tree_nets [[[$block findBTerm $port] getNet] getName]
  }
  legalize
}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable -sink_clustering_size [lindex $cluster 0] \
  -sink_clustering_max_diameter [lindex $cluster 1] \
  -distance_between_buffers $buffer_distance -dont_use_dummy_load \
  {*}[expr {[llength $tree_nets] ? [list -clk_nets $tree_nets] : {}}]
foreach master $memories {
  $master setType BLOCK
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock port or clock gate at the head of a tree branch
proc tree_root {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Memory clock pins
# A fakeram clock pin loads as much as 40 flops, which slows the leaf buffer it shares.
# Each memory gets a leaf buffer of its own, in parallel with the leaf nearest its pin,
# so it is clocked within a few ps of that leaf's flops.
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    lappend leaves $inst
  }
}
set memory_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {fakeram_256x64 fakeram_256x128}} {
    continue
  }
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set root [tree_root [$pin getNet]]
  set nearest ""
  set best 1e12
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$distance < $best && [tree_root [[$leaf findITerm A] getNet]] eq $root} {
      set best $distance
      set nearest $leaf
    }
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_memory_$memory_count]
  set net [odb::dbNet_create $block clk_memory_$memory_count]
  $net setSigType CLOCK
  $pin disconnect
  $pin connect $net
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {[$box xMin] - 2000}] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr memory_count
}
puts "cts: $memory_count memory clock pins on leaf buffers of their own"

# Clock gates on the tree
# Each gate takes its proxy's place on the tree. Its registers are then clocked one
# gate delay after the leaf, so every register that a leaf drives directly gets a
# buffer of its own leaf in between, which stands in for that delay.
if {[info exists gate_proxies]} {
  foreach entry $gate_proxies {
    lassign $entry gate proxy
    set net [[$proxy findITerm CLK] getNet]
    odb::dbInst_destroy $proxy
    [$gate findITerm CLK] connect $net
  }
  set delay_master [$db findMaster BUFx4_ASAP7_75t_R]
  set delay_count 0
  foreach leaf [$block getInsts] {
    if {![string match clkbuf_* [$leaf getName]]} {
      continue
    }
    set leaf_net [[$leaf findITerm Y] getNet]
    set registers {}
    foreach iterm [$leaf_net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend registers $iterm
      }
    }
    if {[llength $registers] == 0} {
      continue
    }
    set buffer [odb::dbInst_create $block $delay_master clkbuf_register_$delay_count]
    set net [odb::dbNet_create $block clk_register_$delay_count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $leaf_net
    [$buffer findITerm Y] connect $net
    foreach iterm $registers {
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation {*}[$leaf getLocation]
    $buffer setPlacementStatus PLACED
    incr delay_count
  }
  puts "cts: [llength $gate_proxies] clock gates on the tree, $delay_count leaves of ungated registers behind a buffer"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets -max_wire_length 60
legalize

# Constraints again, with port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# Repair times the chains too: the enable is left free, and its own port is never
# timed because it settles while the clocks are stopped.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement

# Taps of the trunk first, then leaves
if {[info exists clock_trunk_step]} {
  trunk_balance clk 25e-12
}

# Leaf balancing
# The builder balances on its own estimate, and with the gates on the tree the top's
# registers still came out 360 to 620 ps late by region (top back end 3), which took
# 4,558 hold buffers. A leaf whose registers are early on the mean gets a chain of
# buffers ahead of it, so that it comes up to the 90th percentile of the leaves.
if {[info exists gate_proxies]} {
  proc clock_leaf {iterm} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set inst [[driver_of [[$inst findITerm CLK] getNet]] getInst]
    } elseif {[string match clkbuf_register_* [$inst getName]]} {
      set inst [[driver_of [[$inst findITerm A] getNet]] getInst]
    }
    # Only a buffer that drives no other tree buffer is a leaf
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      set name [[$load getInst] getName]
      if {[$load isInputSignal] && [string match clkbuf_* $name] && ![string match clkbuf_register_* $name]} {
        return ""
      }
    }
    return $inst
  }
  set delay_master [$db findMaster BUFx2_ASAP7_75t_R]
  set step 25e-12
  set chain_count 0
  for {set round 0} {$round < 3} {incr round} {
    set leaf_times [dict create]
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
      dict for {pin corners} $pins {
        if {![dict exists $corners ss]} {
          continue
        }
        set leaf [clock_leaf [sta::sta_to_db_pin $pin]]
        if {$leaf eq ""} {
          continue
        }
        dict lappend leaf_times "$clock $leaf" [dict get $corners ss]
      }
    }
    set means [dict create]
    dict for {key times} $leaf_times {
      dict set means $key [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    set buffers 0
    foreach clock [lsort -unique [lmap key [dict keys $means] {lindex $key 0}]] {
      set values [lsort -real [dict values [dict filter $means key "$clock *"]]]
      set target [lindex $values [expr {int(0.9 * ([llength $values] - 1))}]]
      puts [format "cts: leaf balancing round %d, %s leaves %d, mean latency %.0f to %.0f ps, target %.0f ps" \
        $round $clock [llength $values] [expr {[lindex $values 0] * 1e12}] [expr {[lindex $values end] * 1e12}] [expr {$target * 1e12}]]
      if {$round == 2} {
        continue
      }
      dict for {key mean} [dict filter $means key "$clock *"] {
        set count [expr {min(8, int(($target - $mean) / $step))}]
        if {$count <= 0} {
          continue
        }
        set leaf [lindex $key 1]
        set pin [$leaf findITerm A]
        set net [$pin getNet]
        $pin disconnect
        for {set index 0} {$index < $count} {incr index} {
          set buffer [odb::dbInst_create $block $delay_master clkbuf_delay_$chain_count]
          set next [odb::dbNet_create $block clk_delay_$chain_count]
          $next setSigType CLOCK
          [$buffer findITerm A] connect $net
          [$buffer findITerm Y] connect $next
          $buffer setLocation {*}[$leaf getLocation]
          $buffer setPlacementStatus PLACED
          set net $next
          incr chain_count
          incr buffers
        }
        $pin connect $net
      }
    }
    if {$round < 2} {
      legalize
      estimate_parasitics -placement
    }
  }
  puts "cts: $chain_count delay buffers ahead of early leaves"
}

report_clock_skew -setup > $reports/cts_skew.rpt
report_clock_skew -hold >> $reports/cts_skew.rpt

set before_setup [corner_slack ss max]
set before_hold [corner_slack ff min]

# Constant nets
# A level that names tie_separation gives every load of a tie cell a tie cell of its
# own beside it (flow/config_rcu_top.tcl says why).
if {[info exists tie_separation]} {
  foreach tie_pin {TIELOx1_ASAP7_75t_R/L TIEHIx1_ASAP7_75t_R/H} {
    repair_tie_fanout -separation $tie_separation $tie_pin
  }
  estimate_parasitics -placement
}

# Repair
repair_design
# A level may name the share of failing endpoints that setup repair works on
# (repair_tns_percent); the top's enables and ports take the repair far longer.
set tns_percent [expr {[info exists repair_tns_percent] ? $repair_tns_percent : 100}]
repair_timing -setup -repair_tns $tns_percent -setup_margin 5
repair_timing -hold -hold_margin 12 -max_buffer_percent 30
legalize
optimize_mirroring
check_placement -verbose

# Summary
estimate_parasitics -placement
report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/cts_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/cts_hold.rpt
set summary [open $reports/cts_summary.txt w]
puts $summary "level $level"
foreach {label sta_corner path_delay} {setup_ss ss max setup_ff ff max hold_ss ss min hold_ff ff min} {
  puts $summary [format "%s_ps %s" $label [corner_slack $sta_corner $path_delay]]
}
puts $summary "setup_ss_before_repair_ps $before_setup"
puts $summary "hold_ff_before_repair_ps $before_hold"
puts $summary "instances [llength [$block getInsts]]"
close $summary
puts [exec cat $reports/cts_summary.txt]
report_design_area

write_db $build_dir/cts.odb
