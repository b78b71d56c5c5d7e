# rcu_top regions and channels

proc inst_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
lassign [inst_box u_bank2] row_west - - south_top
lassign [inst_box u_bank1] - north_bottom row_east -
lassign [inst_box u_sample] - bar_bottom - bar_top
set die [$block getDieArea]
set die_east [$die xMax]
set die_top [$die yMax]

# Areas, as {x1 y1 x2 y2} in database units
set areas [dict create \
  west_region [list 0 0 $row_west $die_top] \
  east_region [list $row_east 0 $die_east $die_top] \
  north_channel [list $row_west $bar_top $row_east $north_bottom] \
  south_channel [list $row_west $south_top $row_east $bar_bottom]]

# The channels beside the bar carry the requests, the write data and the misses
# along the die and are the only way between the regions, so global placement
# keeps its cells out of them. The blockages are soft, so repair may still put
# repeaters there.
foreach name {north_channel south_channel} {
  [odb::dbBlockage_create $block {*}[dict get $areas $name]] setSoft
}

# Cell area and registers of each unit in each area, after placement
proc report_areas {file_name} {
  global areas
  set block [ord::get_db_block]
  set names [dict keys $areas]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    regexp {^(u_[a-z]+)\.} [$inst getName] -> unit
    foreach name $names {
      lassign [dict get $areas $name] x1 y1 x2 y2
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        dict incr area $name [expr {[$master getWidth] * [$master getHeight]}]
        if {[info exists unit]} {
          dict incr registers $name,$unit
        }
        break
      }
    }
    unset -nocomplain unit
  }
  set report [open $file_name w]
  puts $report [format "%-14s %7s %5s  %s" area area_um2 util registers]
  foreach name $names {
    lassign [dict get $areas $name] x1 y1 x2 y2
    set used [expr {[dict exists $area $name] ? [dict get $area $name] / 1e6 : 0.0}]
    set units {}
    foreach unit {u_input u_table u_step u_arbiter u_address u_request u_queue u_fill u_reset} {
      if {[dict exists $registers $name,$unit]} {
        lappend units "$unit [dict get $registers $name,$unit]"
      }
    }
    puts $report [format "%-14s %7.0f %4.0f%%  %s" $name $used \
      [expr {100 * $used * 1e6 / (double($x2 - $x1) * ($y2 - $y1))}] [join $units ", "]]
  }
  close $report
}
