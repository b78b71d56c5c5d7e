# Routing stage: global route, repair on its parasitics, detailed route

source $::env(FLOW_DIR)/common.tcl
set_thread_count 8
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212
read_db $build_dir/cts.odb
define_corners ss ff
read_kit_libs SS ss final_views
read_kit_libs FF ff final_views
set db [ord::get_db]
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_layers_and_rc
# The tree was built for M5's resistance, so its wires stay on M4 and above.
set_route_layers

# Top M7 tracks
# Every third M7 track (3k+2, counted from the die's west edge) belongs to the chip
# level, so we keep only tracks 3k and 3k+1 for our own wires.
if {$level eq "rcu_top"} {
  set m7 [[$db getTech] findLayer M7]
  set grid [$block findTrackGrid $m7]
  lassign [$grid getGridPatternX 0] origin count pitch
  set rows [$grid getGridPatternY 0]
  odb::dbTrackGrid_destroy $grid
  set grid [odb::dbTrackGrid_create $block $m7]
  $grid addGridPatternX $origin [expr {($count + 2) / 3}] [expr {3 * $pitch}]
  $grid addGridPatternX [expr {$origin + $pitch}] [expr {($count + 1) / 3}] [expr {3 * $pitch}]
  $grid addGridPatternY {*}$rows
}

# Global route
# The top's channels hold repeaters only, so they keep more of their tracks than the
# rows of a partition, where the cells' pins take their share.
set_global_routing_layer_adjustment M2-$route_top_layer [expr {$level eq "rcu_top" ? 0.10 : 0.25}]
# A level sets route_allow_congestion (or a run sets ROUTE_ALLOW_CONGESTION) to have
# global routing end with its overflow, which is then reported below.
set congestion_args {}
if {[info exists ::env(ROUTE_ALLOW_CONGESTION)] || [info exists route_allow_congestion]} {
  set congestion_args -allow_congestion
}
set congestion_iterations [expr {[info exists route_congestion_iterations] ? $route_congestion_iterations : 50}]
file delete -force $reports/congestion.rpt
if {[catch {global_route -congestion_iterations $congestion_iterations {*}$congestion_args \
      -congestion_report_file $reports/congestion.rpt -verbose} message]} {
  write_db $build_dir/groute_failed.odb
  error "route: global routing failed ($message), see $reports/congestion.rpt"
}

# Detailed routing needs a global route without overflow. With congestion allowed the
# global route still ends, and its database and report are kept for reading.
set overflow_cells 0
if {[file exists $reports/congestion.rpt]} {
  set overflow_cells [llength [regexp -all -inline {violation type} [exec cat $reports/congestion.rpt]]]
}
if {$overflow_cells > 0} {
  write_db $build_dir/groute_failed.odb
  estimate_parasitics -global_routing
  puts "route: setup SS [corner_slack ss max] ps, hold FF [corner_slack ff min] ps on the congested route"
  error "route: global routing left $overflow_cells congested gcells, see $reports/congestion.rpt"
}

# Repair on global route parasitics
# The routed clock spreads wider than the tree stage's estimate, so hold gets a second
# round once the incremental route has settled.
estimate_parasitics -global_routing
set groute_setup [corner_slack ss max]
set groute_hold [corner_slack ff min]
global_route -start_incremental
# A level may repair slew with a margin (route_slew_margin, percent)
repair_design -slew_margin [expr {[info exists route_slew_margin] ? $route_slew_margin : 0}]
set tns_percent [expr {[info exists repair_tns_percent] ? $repair_tns_percent : 100}]
repair_timing -setup -repair_tns $tns_percent -setup_margin 5
# A level may name its own hold margin (route_hold_margin, ps)
set hold_margin [expr {[info exists route_hold_margin] ? $route_hold_margin : 8}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
legalize
global_route -end_incremental -congestion_report_file $reports/congestion_incremental.rpt
estimate_parasitics -global_routing
if {[corner_slack ff min] < 0} {
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
  legalize
  global_route -end_incremental -congestion_report_file $reports/congestion_incremental.rpt
  estimate_parasitics -global_routing
}
set repaired_setup [corner_slack ss max]
set repaired_hold [corner_slack ff min]
report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/groute_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/groute_hold.rpt
puts "route: after global route setup SS $groute_setup ps, hold FF $groute_hold ps;\
  after repair setup SS $repaired_setup ps, hold FF $repaired_hold ps"
write_db $build_dir/groute.odb

# Detailed routing starts only with timing nearly met: the router takes most of the
# stage's time and gains about 20 ps of setup at most. A run that must reach the end
# anyway, for views or a sign-off report, names a lower floor in ROUTE_SETUP_FLOOR_PS.
set setup_floor -40
if {[info exists ::env(ROUTE_SETUP_FLOOR_PS)]} {
  set setup_floor $::env(ROUTE_SETUP_FLOOR_PS)
}
set hold_floor -5
if {$repaired_setup < $setup_floor || $repaired_hold < $hold_floor} {
  error "route: timing too far off for detailed routing (setup SS $repaired_setup ps, hold FF $repaired_hold ps)"
}

# Detailed route
route_detail $reports/route_drc.rpt
set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set markers [llength [regexp -all -inline {violation type} [exec cat $reports/route_drc.rpt]]]
}

# Summary
estimate_parasitics -global_routing
set summary [open $reports/route_summary.txt w]
puts $summary "level $level"
puts $summary "groute_setup_ss_ps $groute_setup"
puts $summary "groute_hold_ff_ps $groute_hold"
puts $summary "repaired_setup_ss_ps $repaired_setup"
puts $summary "repaired_hold_ff_ps $repaired_hold"
puts $summary "setup_floor_ps $setup_floor"
puts $summary "groute_overflow_gcells $overflow_cells"
puts $summary "drc_markers $markers"
puts $summary "instances [llength [$block getInsts]]"
close $summary
puts [exec cat $reports/route_summary.txt]

write_db $build_dir/route.odb
