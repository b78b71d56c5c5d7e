# Read one level's netlist and one mode's SDC in OpenROAD, the way sign-off reads them
set level $::env(LEVEL)
set mode $::env(MODE)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $::env(THREADS)

# Libraries
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_lef $lef_dir/$macro.lef
  read_liberty $lib_dir/$macro.lib
}

# Hardened partitions by their views, or else by their netlists, which then time flat
set netlists {}
foreach block $::env(BLOCKS) {
  set view build/$block/views/${block}_ss.lib
  if {[file exists $view]} {
    read_lef build/$block/views/$block.lef
    read_liberty $view
  } elseif {$level ne $block} {
    lappend netlists build/$block/synth.v
  }
}

# Netlist and constraints
foreach netlist [concat $netlists build/$level/synth.v] {
  read_verilog $netlist
}
link_design $level
puts "sdc-check: reading $::env(SDC)"
read_sdc $::env(SDC)

# Summary
puts "sdc-check: $level $mode"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 1 -format end
