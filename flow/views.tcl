# Partition views for the top

source $::env(FLOW_DIR)/common.tcl
read_stage_db place
set views $build_dir/views
file mkdir $views

# The clock port's driving cell would be counted into every arc of the model,
# so the views are written from a copy of the SDC without set_driving_cell.
set sdc_in [open $::env(SDC)]
set sdc_out [open $views/${level}_views.sdc w]
foreach line [split [read $sdc_in] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
read_sdc $views/${level}_views.sdc
set_layers_and_rc
estimate_parasitics -placement

set corner_name [string tolower $corner]
write_timing_model -library_name ${level}_$corner_name -cell_name $level $views/${level}_$corner_name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
