# Kit, libraries and design loading shared by the physical stages

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set flow_dir $::env(FLOW_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set partitions {rcu_bank rcu_sample}

set_thread_count 4
source $flow_dir/config_$level.tcl

proc read_kit_lefs {} {
  global platform level partitions
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x64 fakeram_256x128} {
    read_lef $platform/lef/$macro.lef
  }
  if {$level eq "rcu_top"} {
    foreach block $partitions {
      read_lef build/$block/views/$block.lef
    }
  }
}

# One corner per session, so that a timing view never mixes corners. The back end
# loads several corners for repair by naming each one's STA corner, and takes the
# partitions' views from their routed blocks (views_dir final_views).
proc read_kit_libs {{lib_corner ""} {sta_corner ""} {views_dir views}} {
  global platform corner level partitions
  if {$lib_corner eq ""} {
    set lib_corner $corner
  }
  set corner_args [expr {$sta_corner eq "" ? {} : [list -corner $sta_corner]}]
  set lib_dir $platform/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_SEQ_${vt}_${lib_corner}_nldm_220123.lib
    read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_INVBUF_${vt}_${lib_corner}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
      read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_211120.lib.gz
    }
  }
  foreach macro {fakeram_256x64 fakeram_256x128} {
    read_liberty {*}$corner_args $lib_dir/$macro.lib
  }
  if {$level eq "rcu_top"} {
    foreach block $partitions {
      read_liberty {*}$corner_args build/$block/$views_dir/${block}_[string tolower $lib_corner].lib
    }
  }
}

# Cell area of a netlist that is not loaded, with every DFF*QN counted as the
# scan twin that the floorplan swaps in
proc netlist_cell_area {netlist} {
  set db [ord::get_db]
  set file [open $netlist]
  set text [read $file]
  close $file
  set area 0.0
  foreach {line name} [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_\w+)\s} $text] {
    if {![info exists master_area($name)]} {
      regsub {^DFF([HL])QN(x[123]_)} $name {SDF\1\2} twin
      set master [$db findMaster $twin]
      if {$master eq "NULL"} {
        error "netlist_cell_area: no master $twin in the kit"
      }
      set master_area($name) [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    }
    set area [expr {$area + $master_area($name)}]
  }
  return $area
}

# Legalization, with a longer reach where a level sets legalize_displacement (um):
# at the top, repair can leave a buffer over a partition, further from a row than
# the default reach.
proc legalize {} {
  global legalize_displacement
  if {[info exists legalize_displacement]} {
    detailed_placement -max_displacement $legalize_displacement
  } else {
    detailed_placement
  }
}

proc read_stage_db {stage} {
  global build_dir
  read_db $build_dir/$stage.odb
  read_kit_libs
}

proc set_layers_and_rc {} {
  global platform route_top_layer
  source $platform/setRC.tcl
  set_routing_layers -signal M2-$route_top_layer -clock M2-$route_top_layer
}

# Global routing takes a hardened block as blocking every layer up to the top routing
# layer, so with M7 on top it would not cross a partition on M7, although the
# partitions have nothing there. A level that sets route_spare_layer routes globally up
# to that layer at no capacity, and the detailed router stops at the top layer.
# Clock nets take M4 to M6 only at every level: their non-default rule's wider
# spacing does not fit between two of the chip's M7 tracks.
proc set_route_layers {} {
  global route_top_layer route_spare_layer
  if {[info exists route_spare_layer]} {
    set_routing_layers -signal M2-$route_spare_layer -clock M4-M6
    set_global_routing_layer_adjustment $route_spare_layer 1.0
  } else {
    set_routing_layers -signal M2-$route_top_layer -clock M4-M6
  }
}

proc route_detail {report} {
  global route_top_layer
  set_routing_layers -signal M2-$route_top_layer -clock M4-M6
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
  set_route_layers
}

proc snap {value grid} {
  expr {round(floor($value / $grid + 1e-6)) * $grid}
}

proc snap_up {value grid} {
  expr {round(ceil($value / $grid - 1e-6)) * $grid}
}

proc block_property {name value} {
  set block [ord::get_db_block]
  set property [odb::dbDoubleProperty_find $block $name]
  if {$property eq "NULL"} {
    odb::dbDoubleProperty_create $block $name $value
  } else {
    $property setValue $value
  }
}

# M6 takes the M4 offset, so that pins on both layers stay on track when a
# partition is mirrored about x at the top.
proc make_level_tracks {} {
  global platform
  set block [ord::get_db_block]
  source $platform/openRoad/make_tracks.tcl
  odb::dbTrackGrid_destroy [$block findTrackGrid [[[ord::get_db] getTech] findLayer M6]]
  make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.064
}

# Worst slack in ps of one STA corner, for stage summaries
proc corner_slack {sta_corner path_delay} {
  global build_dir
  set report $build_dir/logs/corner_slack.rpt
  report_checks -scenes $sta_corner -path_delay $path_delay -format end -group_path_count 1 > $report
  set worst ""
  foreach line [split [exec cat $report] "\n"] {
    if {[regexp {(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Settings of another level, read in an interpreter of its own
proc level_settings {level names} {
  set settings [interp create]
  $settings eval [list source $::flow_dir/config_$level.tcl]
  set values [lmap name $names {$settings eval [list set $name]}]
  interp delete $settings
  return $values
}
