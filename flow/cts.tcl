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

# Tree
# The builder would give the fakerams a macro tree of their own, clocked well ahead of
# the registers. We show them to it as ordinary sinks, so they are sized and balanced
# with the flops, and restore their class right after.
set memories {}
foreach name {fakeram_256x64 fakeram_256x128} {
  set master [$db findMaster $name]
  if {$master ne "NULL" && [$master isBlock]} {
    $master setType CORE
    lappend memories $master
  }
}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable -dont_use_dummy_load
foreach master $memories {
  $master setType BLOCK
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Constraints again, with port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# Repair times the chains too: the enable is left free, and its own port is never
# timed because it settles while the clocks are stopped.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement
report_clock_skew -setup > $reports/cts_skew.rpt
report_clock_skew -hold >> $reports/cts_skew.rpt

set before_setup [corner_slack ss max]
set before_hold [corner_slack ff min]

# Repair
repair_design
repair_timing -setup -repair_tns 100 -setup_margin 5
repair_timing -hold -hold_margin 12 -max_buffer_percent 30
detailed_placement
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
