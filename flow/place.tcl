# Placement stage

source $::env(FLOW_DIR)/common.tcl
read_stage_db pdn
read_sdc $::env(SDC)
set_layers_and_rc
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# Global placement
# A first pass without pins lets a partition's pins follow the cells that use them.
# The top's pins stay where the floorplan put them.
if {$level ne "rcu_top"} {
  global_placement -skip_io -density $place_density
  source $flow_dir/pins_$level.tcl
} else {
  source $flow_dir/place_$level.tcl
}
global_placement -timing_driven -density $place_density
if {[info exists ::env(PLACE_GLOBAL_ONLY)]} {
  return
}

# Timing repair
estimate_parasitics -placement
repair_design
legalize
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
legalize
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/place_paths.rpt
if {$level eq "rcu_top"} {
  report_areas $reports/place_areas.txt
}
set wns [sta::format_time [sta::worst_slack_cmd max] 1]
set tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
report_design_area
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * [$master getHeight] / 1e6}]
}
set summary [open $reports/place_summary.txt w]
puts $summary [format "level %s" $level]
puts $summary [format "die_um %.3f %.3f" [expr {[[$block getDieArea] dx] / 1e3}] [expr {[[$block getDieArea] dy] / 1e3}]]
puts $summary [format "core_um %.3f %.3f" [expr {[$core dx] / 1e3}] [expr {[$core dy] / 1e3}]]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * $used * 1e6 / ([$core dx] * double([$core dy]))}]]
puts $summary [format "instances %d" [llength [$block getInsts]]]
puts $summary [format "wns_ps %.1f" $wns]
puts $summary [format "tns_ps %.1f" $tns]
close $summary
puts [exec cat $reports/place_summary.txt]

# Boxes for the layout picture, with the partitions' straps (the top's M7 straps would hide the rest)
set boxes [open $build_dir/place_boxes.txt w]
set die [$block getDieArea]
puts $boxes "outline [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match rcu_* $name]} {
    set kind partition
  } elseif {[$master isBlock]} {
    set kind macro
  } elseif {[$master isSequential] || [string match ICG* $name]} {
    set kind flop
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $boxes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach net [$block getNets] {
  if {![$net isSpecial] || $level eq "rcu_top"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq $supply_pin_layer} {
        puts $boxes "strap [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]"
      }
    }
  }
}
close $boxes

write_db $build_dir/place.odb
