# Scan stage: chains stitched by placement in each clock domain, port buffers, scan enable tree

source $::env(FLOW_DIR)/common.tcl
set_thread_count 8
suppress_message STA 1212
read_stage_db place
set_layers_and_rc
set db [ord::get_db]
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# Partition masters from their routed abstracts
# The top was placed with the placement abstracts, whose obstructions stop short of the
# routed wires. Each partition is swapped to its routed abstract, read as a library of
# its own, and the old library is dropped, so the database holds the view that sign-off
# is given. Size and pins are the same.
if {$level eq "rcu_top"} {
  foreach partition $partitions {
    set routed_lef $build_dir/logs/${partition}_routed.lef
    file copy -force build/$partition/final_views/$partition.lef $routed_lef
    set placed_master [$db findMaster $partition]
    read_lef -library $routed_lef
    set routed_master [[$db findLib ${partition}_routed] findMaster $partition]
    foreach inst [$block getInsts] {
      if {[$inst getMaster] eq $placed_master && ![$inst swapMaster $routed_master]} {
        error "scan: [$inst getName] does not take the routed abstract of $partition"
      }
    }
    odb::dbLib_destroy [$placed_master getLib]
  }
}

# Chain ports of each clock
switch $level {
  rcu_bank {
    set chain_ports [dict create clk {0 1 2 3}]
  }
  rcu_sample {
    set chain_ports [dict create clk {0 1 2 3 4 5 6 7 8 9 10 11}]
  }
  rcu_top {
    set core_bits {}
    for {set bit 28} {$bit <= 48} {incr bit} {
      lappend core_bits $bit
    }
    set chain_ports [dict create clk $core_bits clk_fill {49 50 51}]
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock port behind a flop's clock pin, through clock gates, buffers and inverters
proc clock_port {net} {
  global clock_of_net
  if {[info exists clock_of_net($net)]} {
    return $clock_of_net($net)
  }
  set port ""
  set bterms [$net getBTerms]
  if {[llength $bterms]} {
    set port [[lindex $bterms 0] getName]
  } else {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set port [clock_port [[$inst findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set port [clock_port [[$inst findITerm A] getNet]]
      }
    }
  }
  set clock_of_net($net) $port
  return $port
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops by clock domain
# The second stage of each synchronizer follows its first stage in the chain, so the
# first stage never drives a port or a flop other than its own second stage.
set flops [dict create]
set unscanned 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  if {![string match SDF* [$master getName]]} {
    incr unscanned
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $chain_ports $port]} {
    error "scan: [$inst getName] is clocked from '$port', which has no chain ports"
  }
  dict lappend flops $port $inst
}
puts "scan: [dict size $flops] clock domains, $unscanned sequential cells without a scan twin"

set second_stages [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(.*\.)meta_q(.*)$} $name -> prefix suffix]} {
    set second [$block findInst ${prefix}sync_q$suffix]
    if {$second eq "NULL"} {
      error "scan: no second stage for synchronizer flop $name"
    }
    dict set second_stages $name $second
  }
}
puts "scan: [dict size $second_stages] synchronizers kept in order"

# Serpentine order over strips of the core, then equal cuts
# At the top a strip taken across the die would run from the west region to the
# east region and back in every row. So the chains first run through the cells west
# of the die's middle from south to north, and then through those east of it from
# north to south, and cross once, in the north channel.
set strip [expr {int(10.8 * [$block getDbUnitsPerMicron])}]
set middle_x ""
if {$level eq "rcu_top"} {
  set bar [[$block findInst u_sample] getBBox]
  set middle_x [expr {([$bar xMin] + [$bar xMax]) / 2}]
}
set chains {}
dict for {port members} $flops {
  set followers {}
  dict for {first second} $second_stages {
    lappend followers [$second getName]
  }
  set units {}
  foreach inst $members {
    if {[$inst getName] in $followers} {
      continue
    }
    lassign [center $inst] x y
    set row [expr {$y / $strip}]
    set key [expr {$row % 2 ? -$x : $x}]
    set side 0
    if {$middle_x ne "" && $x >= $middle_x} {
      set side 1
      set row [expr {-$row}]
    }
    set unit [list $inst]
    if {[dict exists $second_stages [$inst getName]]} {
      lappend unit [dict get $second_stages [$inst getName]]
    }
    lappend units [list $row $key $unit $side]
  }
  set units [lsort -integer -index 1 $units]
  set units [lsort -integer -index 0 $units]
  set units [lsort -integer -index 3 $units]
  set bits [dict get $chain_ports $port]
  set total [llength $members]
  set count [llength $bits]
  set done 0
  set chain {}
  set index 0
  foreach unit $units {
    lappend chain {*}[lindex $unit 2]
    set target [expr {int(ceil(double($total) * ($index + 1) / $count))}]
    if {$done + [llength $chain] >= $target && $index < $count - 1} {
      lappend chains [list $port [lindex $bits $index] $chain]
      incr done [llength $chain]
      set chain {}
      incr index
    }
  }
  lappend chains [list $port [lindex $bits $index] $chain]
  if {$index != $count - 1} {
    error "scan: $port has $total flops for $count chains"
  }
}

# Stitching
# SDFH has only QN, so each chain inverts at every stage.
foreach entry $chains {
  lassign $entry port bit chain
  set previous [[$block findBTerm "scan_in\[$bit\]"] getNet]
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set out_port [$block findBTerm "scan_out\[$bit\]"]
  set out_net [$out_port getNet]
  # Once placement has removed the buffers that synthesis put behind each constant
  # port, the top's chain outputs share one tie net with other constant ports (24
  # chain outputs on one net in top place 30), so such a port gets a net of its
  # own. The shared net may carry this port's name, and a netlist written later
  # would then tie the port to the constant as well (chain 28 flushed X in top
  # back end 8), so it is renamed first.
  if {[llength [$out_net getBTerms]] > 1} {
    if {[$out_net getName] eq [$out_port getName]} {
      $out_net rename constant_outputs_$bit
    }
    set out_net [odb::dbNet_create $block [$out_port getName]]
    $out_port connect $out_net
  }
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  set out_buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$bit]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net
  lassign [center [lindex $chain end]] x y
  $out_buffer setLocation $x $y
  $out_buffer setPlacementStatus PLACED
}

set chain_report [open $reports/scan_chains.txt w]
puts $chain_report [format "%-6s %-9s %6s  %-40s %s" chain clock length first last]
foreach entry [lsort -integer -index 1 $chains] {
  lassign $entry port bit chain
  puts $chain_report [format "%-6d %-9s %6d  %-40s %s" $bit $port [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $chain_report
puts [exec cat $reports/scan_chains.txt]

# Scan ports over the chains' ends
# A chain's ports go to the north edge over the region that holds the register or
# partition pin that each port meets. With every scan port over the west region, a
# chain that ended in the east region ran its last register across the die to its
# port and missed the output budget by 303.3 ps after the tree (top back end 9).
# The ports keep clear of the tracks of the other pins on that edge, and of the M5
# supply straps that reach it by two tracks (in top back end 9 ports placed beside
# a strap's end left violations that the router could not clear).
if {$level eq "rcu_top"} {
  set die [$block getDieArea]
  set row_west [[[$block findInst u_bank0] getBBox] xMin]
  set row_east [[[$block findInst u_bank1] getBBox] xMax]
  set row_middle [expr {($row_west + $row_east) / 2}]
  set m5 [[$db getTech] findLayer M5]
  set ends [dict create west {} east {}]
  set taken {}
  set straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $m5 && [$wire yMax] >= [$die yMax] - 1000} {
          lappend straps [list [$wire xMin] [$wire xMax]]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^scan_(in|out)\[[0-9]+\]$} $name]} {
      set box [$bterm getBBox]
      if {[$box yMax] == [$die yMax]} {
        lappend taken [expr {([$box xMin] + [$box xMax]) / 2}]
      }
      continue
    }
    set xs {}
    foreach iterm [[$bterm getNet] getITerms] {
      lappend xs [lindex [$iterm getAvgXY] 1]
    }
    if {[llength $xs] == 0} {
      error "scan: $name meets no cell"
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    dict lappend ends [expr {$x < $row_middle ? "west" : "east"}] [list $name $x]
  }
  set spans [list west [list [$die xMin] $row_west] east [list $row_east [$die xMax]]]
  foreach {side range} $spans {
    lassign $range low high
    set ports [lsort -real -index 1 [dict get $ends $side]]
    set count [llength $ports]
    set track [expr {[$m5 getPitch]}]
    set first [expr {$low + 1000}]
    set last [expr {$high - 1000}]
    set slots [expr {($last - $first) / $track}]
    set used {}
    set index 0
    foreach entry $ports {
      set slot [expr {int(($index + 0.5) * $slots / $count)}]
      while {1} {
        set x [expr {$first + $slot * $track}]
        set x [expr {(($x - 12) / $track) * $track + 12}]
        set clear [expr {$x ni $used}]
        foreach other $taken {
          if {abs($other - $x) < 2 * $track} {
            set clear 0
          }
        }
        foreach strap $straps {
          if {$x > [lindex $strap 0] - 2 * $track && $x < [lindex $strap 1] + 2 * $track} {
            set clear 0
          }
        }
        if {$clear} {
          break
        }
        incr slot
      }
      lappend used $x
      place_pin -pin_name [lindex $entry 0] -layer M5 -location [list [expr {$x / 1e3}] [expr {[$die yMax] / 1e3}]] \
        -pin_size {0.024 0.192} -force_to_die_boundary
      incr index
    }
    puts "scan: $count scan ports over the $side region"
  }
}

# Port buffers
# Every port that switches meets a buffer alone. Clock ports keep their tree root.
set clock_ports {clk clk_fill}
set inserted 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {![llength $iterms]} {
    continue
  }
  set buffered 1
  foreach iterm $iterms {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]] || [llength $iterms] > 1} {
      set buffered 0
    }
  }
  if {$buffered} {
    continue
  }
  set name [$bterm getName]
  set label [string trim [regsub -all {[][]} $name _] _]
  set inner [odb::dbNet_create $block ${label}_core]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] ${label}_port_buffer]
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr inserted
}
puts "scan: $inserted port buffers inserted"

# Electrical repair with the scan enable free, so its tree and the chain wires get
# buffers. Its own port is not timed because it settles while the clocks are stopped.
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement
repair_design
legalize
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
puts "scan: worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps"

write_db $build_dir/scan.odb
