# Floorplan stage

source $::env(FLOW_DIR)/common.tcl

read_kit_lefs
read_kit_libs
read_verilog $::env(NETLIST)
link_design $level

set db [ord::get_db]
set block [ord::get_db_block]

# Scan flop swap
# Every DFF*QN flop takes its SDF* twin. SI is looped back to the flop's own QN
# until the chains are stitched, so no input floats and no port is added yet.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt]} {
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_qn]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach pin {D CLK QN} {
    [$scan_flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "floorplan: $swapped flops swapped to scan twins"

# Areas from the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Outline and macros of the level, then its pins
source $flow_dir/floorplan_$level.tcl

block_property rcu_netlist_cell_area $cell_area
block_property rcu_netlist_macro_area $macro_area
source $flow_dir/pins_$level.tcl

# Taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

set die [$block getDieArea]
set outline [open $build_dir/outline.txt w]
puts $outline [format "die_width %.3f\ndie_height %.3f" [expr {[$die dx] / 1e3}] [expr {[$die dy] / 1e3}]]
close $outline

report_design_area
write_db $build_dir/floorplan.odb
