# Partition views from the routed block: abstract LEF and a timing model of one corner

source $::env(FLOW_DIR)/common.tcl
set_thread_count 8
suppress_message STA 1212
read_stage_db final
set views $build_dir/final_views
file mkdir $views
set corner_name [string tolower $corner]

# Parasitics from the routed wires, with the platform's extraction rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/logs/final_views_$corner_name.spef
read_spef $build_dir/logs/final_views_$corner_name.spef

# The clock port's driving cell would be counted into every arc of the model, so the
# views take a copy of the SDC without set_driving_cell. The scan enable is left free,
# so the model keeps the chain arcs that the top's shift mode times.
set sdc_in [open $::env(SDC)]
set sdc_out [open $views/${level}_views.sdc w]
foreach line [split [read $sdc_in] "\n"] {
  set command [lindex [split [string trim $line]] 0]
  if {$command ni {set_driving_cell set_case_analysis}} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
set ::clock_tree_built 1
read_sdc $views/${level}_views.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${level}_$corner_name -cell_name $level $views/${level}_$corner_name.lib
report_clock_skew > $views/${level}_$corner_name.skew.rpt
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
