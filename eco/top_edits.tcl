# Netlist edits of the top's ECO rounds that swaps cannot make; sourced after eco/eco.tcl

# Partition outputs that start a failing path
# A partition's output stage is characterised with the load at its pin, so one that
# drives a long wire to the first repeater is slow, and no swap reaches inside it. The
# pin gets a buffer beside it that takes the wire, once per pin.
proc eco_buffer_partition_outputs {target_ps} {
  global block round
  set db [ord::get_db]
  set done [dict create]
  foreach record [failing_paths $target_ps] {
    foreach pin [lindex $record 2] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || ![$pin is_driver] || ![[$inst getMaster] isBlock]} {
        continue
      }
      set name [get_full_name $pin]
      if {[dict exists $done $name]} {
        break
      }
      dict set done $name 1
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      set box [$iterm getBBox]
      set buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_R] "eco${round}_pin_buffer_[dict size $done]"]
      set pin_net [odb::dbNet_create $block "eco${round}_pin_net_[dict size $done]"]
      $iterm disconnect
      $iterm connect $pin_net
      [$buffer findITerm A] connect $pin_net
      [$buffer findITerm Y] connect $net
      $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $buffer setPlacementStatus PLACED
      puts [format "eco: buffer beside %s on the path to %s (%.2f ps)" $name [lindex $record 0] [lindex $record 1]]
      break
    }
  }
  puts "eco: [dict size $done] partition outputs get a buffer beside them"
}

# Hold buffers on failing setup paths
# Hold repair puts buffers on port paths with a margin at the corner it repairs, and
# some of them stand on paths that another path through the same port keeps short.
# On each failing path, a buffer that hold repair inserted (hold*) is taken out, its
# loads joined to its input, and put back if hold anywhere falls under the floor
# (hold_floor_ps, or the start's own worst hold if lower) or the path gains nothing.
proc eco_remove_hold_buffers {target_ps hold_floor_ps} {
  global block
  set floor [expr {min($hold_floor_ps, [ps [sta::worst_slack_cmd min]])}]
  set tried [dict create]
  set removed 0
  # The paths are found again after each try, since a removed buffer's pins are gone
  while {1} {
    set chosen ""
    foreach record [failing_paths $target_ps] {
      foreach stage [path_stages $record] {
        set inst [sta::sta_to_db_inst [lindex $stage 0]]
        if {[string match hold* [$inst getName]] && ![dict exists $tried [$inst getName]]} {
          set chosen [list $inst [lindex $record 0]]
          break
        }
      }
      if {$chosen ne ""} {
        break
      }
    }
    if {$chosen eq ""} {
      break
    }
    lassign $chosen inst end
    set name [$inst getName]
    dict set tried $name 1
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    if {[llength [$out_net getBTerms]]} {
      continue
    }
    set path_before [lindex [failing_paths_to $end] 1]
    set loads {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $in_net
    }
    [$inst findITerm A] disconnect
    set path_after [lindex [failing_paths_to $end] 1]
    set hold [ps [sta::worst_slack_cmd min]]
    if {$hold < $floor || $path_after eq "" || $path_before eq "" || $path_after <= $path_before} {
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out_net
      }
      [$inst findITerm A] connect $in_net
      puts "eco: $name kept (hold $hold ps, path to $end $path_before to $path_after ps)"
      continue
    }
    [$inst findITerm Y] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    incr removed
    puts "eco: $name taken out, path to $end $path_before to $path_after ps, hold $hold ps"
  }
  puts "eco: $removed hold buffers taken out of failing paths (floor $floor ps)"
}

# {end slack_ps} of the worst path to one endpoint, or {} where it has none
proc failing_paths_to {end} {
  set point [get_pins -quiet $end]
  if {$point eq ""} {
    set point [get_ports $end]
  }
  set path_end [lindex [find_timing_paths -path_delay max -scenes ss -to $point -group_path_count 1] 0]
  if {$path_end eq ""} {
    return {}
  }
  list $end [ps [$path_end slack]]
}
