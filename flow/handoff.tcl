# Hand-off views of one level from its final database, one corner per session

source $::env(FLOW_DIR)/common.tcl
suppress_message STA 1212
read_db $::env(HANDOFF_DB)
# The 1,000 ps revision's top reads the partitions' 1,000 ps views
set views [expr {[info exists ::env(HANDOFF_VIEWS)] ? $::env(HANDOFF_VIEWS) : "final_views"}]
read_kit_libs {} {} $views
set out $::env(HANDOFF_OUT)
set mode_sdc [dict create func $::env(HANDOFF_FUNC_SDC) shift $::env(HANDOFF_SHIFT_SDC)]
set corner_name [string tolower $corner]
file mkdir $out

# Layout, abstract and netlists
# Taps and fill have no Liberty view, so the netlist without supplies leaves them out.
# The one with supplies keeps every cell.
if {$corner eq "SS"} {
  file copy -force $::env(HANDOFF_GDS) $out/$level.gds
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  write_verilog -remove_cells {TAPCELL_* FILLER*} $out/$level.v
  write_verilog -include_pwr_gnd $out/${level}_pg.v
}

# Parasitics
# The kit's extraction rules hold a single RC model, so every session extracts the
# same parasitics and the SS session writes the one SPEF for all corners. That
# session runs first, and the later ones check its netlist, SPEF and SDC again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $out/${level}_nominal.spef
if {$corner ne "SS"} {
  set spef $build_dir/logs/handoff_$corner_name.spef
}
write_spef $spef
read_spef $spef
if {$corner ne "SS"} {
  file delete $spef
}

# Timing model
# As for the partition views, the model is timed without the clock port's driving
# cell and with the scan enable free, so it keeps the chain arcs of shift mode.
set sdc_in [open [dict get $mode_sdc func]]
set model_sdc $build_dir/logs/handoff_model.sdc
set sdc_out [open $model_sdc w]
foreach line [split [read $sdc_in] "\n"] {
  if {[lindex [split [string trim $line]] 0] ni {set_driving_cell set_case_analysis}} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${level}_$corner_name -cell_name $level $out/${level}_$corner_name.lib

# Constraints of each mode
# The netlist has its clock tree, so each copy sets clock_tree_built ahead of the
# budgets: the clocks are then propagated and the ports count from the registers'
# mean clock arrival, as in sign-off. Without it they would time on ideal clocks.
if {$corner eq "SS"} {
  dict for {mode sdc} $mode_sdc {
    set lines [split [exec cat $sdc] "\n"]
    set sdc_out [open $out/$level.$mode.sdc w]
    puts $sdc_out [lindex $lines 0]
    puts $sdc_out "\n# The netlist has its clock tree, so the clocks are propagated\nset ::clock_tree_built 1"
    puts $sdc_out [join [lrange $lines 1 end] "\n"]
    close $sdc_out
  }
}

# Constraints on the written netlist
# Each mode is read on the netlist and the SPEF in a session of its own, and any
# warning there (a name that matches nothing in the netlist) fails the stage.
set check $build_dir/logs/handoff_check.tcl
set file [open $check w]
puts $file {
source $::env(FLOW_DIR)/common.tcl
suppress_message STA 1212
read_kit_lefs
read_kit_libs {} {} [expr {[info exists ::env(HANDOFF_VIEWS)] ? $::env(HANDOFF_VIEWS) : "final_views"}]
read_verilog $::env(HANDOFF_OUT)/$level.v
link_design $level
utl::teeStringBegin
read_spef $::env(HANDOFF_OUT)/${level}_nominal.spef
read_sdc $::env(HANDOFF_OUT)/$level.$::env(HANDOFF_MODE).sdc
set setup [format %.1f [worst_slack -max]]
set hold [format %.1f [worst_slack -min]]
set messages [utl::teeStringEnd]
if {[regexp -line {^.*(WARNING|ERROR|Error).*$} $messages line]} {
  error "handoff-check: $line"
}
puts "handoff-check: $level $::env(HANDOFF_MODE) at $corner reads cleanly, worst slack $setup ps setup, $hold ps hold"
}
close $file
foreach mode {func shift} {
  set log $build_dir/logs/handoff_check.$mode.$corner_name.log
  set ::env(HANDOFF_MODE) $mode
  if {[catch {exec openroad -no_init -no_splash -threads 4 -exit $check > $log 2>@1}] ||
      ![regexp -line {^handoff-check: .* reads cleanly,.*$} [exec cat $log] result]} {
    puts [exec tail -n 5 $log]
    error "handoff: the $mode SDC does not read cleanly on the netlist at $corner, see $log"
  }
  puts $result
}
