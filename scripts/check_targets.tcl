# Plan targets that sign-off does not measure: Vt shares, cell counts and the M7 reservation
# TARGET_STEP=level reads one level's latest database; TARGET_STEP=total adds the levels up.

set work $::env(TARGET_WORK)
set step $::env(TARGET_STEP)
set slvt_cap 0.25
set slvt_aim 0.12
set planned_total 110000
set total_bar 1.5

proc fail {message} {
  puts "check-targets: FAIL $message"
  exit 1
}

if {$step eq "total"} {
  set counts [dict create]
  foreach level {rcu_bank rcu_sample rcu_top} {
    if {![file exists $work/$level.cells]} {
      fail "no cell count for $level"
    }
    set handle [open $work/$level.cells]
    set fields [split [string trim [read $handle]]]
    close $handle
    if {[llength $fields] != 3 || ![string is integer -strict [lindex $fields 1]]} {
      fail "$work/$level.cells: unparsed line"
    }
    dict set counts $level [lindex $fields 1]
    puts "check-targets: $level [lindex $fields 1] cells in [lindex $fields 2]"
  }
  set total [expr {4 * [dict get $counts rcu_bank] + [dict get $counts rcu_sample] + [dict get $counts rcu_top]}]
  set deviation [expr {100.0 * ($total - $planned_total) / $planned_total}]
  puts [format "check-targets: RESULT placed cells, four banks, sampling partition and top %d against a plan of %d (%+.1f%%)" \
    $total $planned_total $deviation]
  if {$total > $total_bar * $planned_total} {
    fail [format "total of %d cells is over %.1f times the plan" $total $total_bar]
  }
  puts "check-targets: PASS total"
  exit 0
}

# The most advanced database that no earlier stage has overtaken, else the most
# advanced one with a note, since the back end may rerun an early stage while later ones stand
proc pick_database {check level stages} {
  # close/final is the last closing round at 1,040 ps, where a level has them
  set order {floorplan pdn place scan cts route final close/final}
  set found {}
  foreach stage $stages {
    if {[file exists build/$level/$stage.odb]} {
      lappend found $stage
    }
  }
  foreach stage $found {
    set path build/$level/$stage.odb
    set current 1
    foreach earlier [lrange $order 0 [expr {[lsearch $order $stage] - 1}]] {
      set other build/$level/$earlier.odb
      if {[file exists $other] && [file mtime $other] > [file mtime $path]} {
        set current 0
      }
    }
    if {$current} {
      set skipped [lrange $found 0 [expr {[lsearch $found $stage] - 1}]]
      if {[llength $skipped]} {
        puts "$check: NOTE [join $skipped {, }] of $level left out, as an earlier stage has been rerun since"
      }
      return $stage
    }
  }
  if {[llength $found]} {
    puts "$check: NOTE every database of $level from [lindex $found end] on is older than an earlier stage's, so [lindex $found 0].odb does not show the latest placement"
    return [lindex $found 0]
  }
  return ""
}

# One level, from its latest database unless TARGET_DB names another
set level $::env(LEVEL)
if {[info exists ::env(TARGET_DB)]} {
  set database $::env(TARGET_DB)
} else {
  set stage [pick_database check-targets $level {close/final final route cts scan place}]
  set database [expr {$stage eq "" ? "" : "build/$level/$stage.odb"}]
}
if {$database eq "" || ![file exists $database]} {
  fail "$level has no placed or routed database"
}
set source [file rootname [file tail $database]]
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Vt shares over logic, buffer and clock cells; taps, fill, decaps and blocks are left out
set flavours [dict create R 0 L 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    lappend failures "cell [$inst getName] of master [$master getName] has no Vt flavour"
    continue
  }
  if {![$inst isPlaced]} {
    lappend failures "cell [$inst getName] is not placed"
  }
  dict incr flavours $flavour
  incr cells
}
if {$cells == 0} {
  fail "$level has no standard cells in $database"
}
set slvt [expr {double([dict get $flavours SL]) / $cells}]
puts [format "check-targets: RESULT %s from %s.odb: %d cells, RVT %.1f%%, LVT %.1f%%, SLVT %.1f%% (cap %.0f%%, aim under %.0f%%)" \
  $level $source $cells [expr {100.0 * [dict get $flavours R] / $cells}] [expr {100.0 * [dict get $flavours L] / $cells}] \
  [expr {100 * $slvt}] [expr {100 * $slvt_cap}] [expr {100 * $slvt_aim}]]
if {$slvt > $slvt_cap} {
  lappend failures [format "SLVT share %.1f%% over the cap of %.0f%%" [expr {100 * $slvt}] [expr {100 * $slvt_cap}]]
} elseif {$slvt > $slvt_aim} {
  puts [format "check-targets: NOTE %s SLVT share %.1f%% is over the aim of %.0f%%, which leaves less room for the Vt swaps of the ECO" \
    $level [expr {100 * $slvt}] [expr {100 * $slvt_aim}]]
}
set handle [open $work/$level.cells w]
puts $handle "$level $cells $database"
close $handle

# M7 shapes: supply and signal wires, vias and pins, as x extents in database units
set m7 [$tech findLayer M7]
set shapes {}
set m7_patches 0
proc add_shape {owner low high} {
  global shapes
  lappend shapes [list $owner $low $high]
}
proc via_boxes {via} {
  global m7
  set boxes {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $m7} {
      lappend boxes [list [$box xMin] [$box xMax]]
    }
  }
  return $boxes
}
foreach net [$block getNets] {
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        set x [lindex [$wire getViaXY] 0]
        foreach box [via_boxes $via] {
          add_shape $name [expr {$x + [lindex $box 0]}] [expr {$x + [lindex $box 1]}]
        }
      } elseif {[$wire getTechLayer] eq $m7} {
        add_shape $name [$wire xMin] [$wire xMax]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  # Signal routing: path points on M7 and the M7 part of every via
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  set point_x ""
  set half_width [expr {[$m7 getWidth] / 2}]
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set previous ""
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [$decoder getPoint]
      set point_x [lindex $point 0]
      if {$layer eq $m7} {
        set x $point_x
        if {$previous ne ""} {
          add_shape $name [expr {min($x, $previous) - $half_width}] [expr {max($x, $previous) + $half_width}]
        } else {
          add_shape $name [expr {$x - $half_width}] [expr {$x + $half_width}]
        }
        set previous $x
      } else {
        set previous ""
      }
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA || $opcode == $::odb::dbWireDecoder_VIA} {
      set via [expr {$opcode == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      # A via sits on the last point of the path
      set x $point_x
      foreach box [via_boxes $via] {
        add_shape $name [expr {$x + [lindex $box 0]}] [expr {$x + [lindex $box 1]}]
      }
      set previous [expr {$layer eq $m7 ? $x : ""}]
    } elseif {$opcode == $::odb::dbWireDecoder_RECT && $layer eq $m7} {
      # The decoder's rectangle is out of reach from Tcl (reference arguments), so
      # the router's patches are read from a DEF of the database below.
      incr m7_patches
    }
  }
}

# The router's M7 patches, from the DEF: a RECT counts from the point before it,
# as in 'NEW M7 ( x y ) RECT ( dx1 dy1 dx2 dy2 )' or 'M7 ( x y ) ( * y2 ) RECT ( ... )'
if {$m7_patches > 0} {
  set def_file $work/${level}_patches.def
  write_def $def_file
  set patch_lines [exec grep -E {(ROUTED|FIXED|COVER|NEW) M7 \(.* RECT \(} $def_file]
  file delete $def_file
  set found 0
  foreach line [split $patch_lines "\n"] {
    set body [string range $line [string first "M7 (" $line] end]
    set x ""
    foreach token [regexp -all -inline {RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)|\( [-0-9*]+ [-0-9*]+(?: -?\d+)? \)|[A-Za-z][A-Za-z0-9_]*} $body] {
      if {[regexp {^RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)$} $token -> x1 y1 x2 y2]} {
        if {$x eq ""} {
          fail "an M7 patch without a point before it in the DEF of $level: $line"
        }
        add_shape "an M7 patch" [expr {$x + min($x1, $x2)}] [expr {$x + max($x1, $x2)}]
        incr found
      } elseif {[regexp {^\( ([-0-9*]+) } $token -> point_x]} {
        if {$point_x ne "*"} {
          set x $point_x
        }
      } elseif {$token ne "M7"} {
        fail "a via or rule ($token) in an M7 statement with a patch, unparsed, in the DEF of $level: $line"
      }
    }
  }
  if {$found != $m7_patches} {
    fail "$m7_patches M7 patches in the database of $level, $found in its DEF"
  }
  puts "check-targets: $level has $found M7 patches, read from its DEF"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m7} {
        add_shape [$bterm getName] [$box xMin] [$box xMax]
      }
    }
  }
}

# No shape on or within minimum spacing of a minimum-width wire on track 3k+2
if {$level ne "rcu_top"} {
  if {[llength $shapes]} {
    lappend failures "[llength $shapes] M7 shapes in a partition, which routes up to M6"
  }
} else {
  set grid [$block findTrackGrid $m7]
  if {$grid eq "NULL"} {
    fail "rcu_top has no M7 track grid"
  }
  # The route stage keeps only tracks 3k and 3k+1 in the grid (two patterns of three
  # pitches), so the reserved tracks count in the layer's own pitch from the grid's origin.
  lassign [$grid getGridPatternX 0] origin count grid_pitch
  set pitch [$m7 getPitch]
  set die_west [[$block getDieArea] xMin]
  set width [$m7 getWidth]
  set spacing [$m7 getSpacing]
  set reach [expr {$width / 2 + $spacing}]
  set blocked 0
  foreach shape $shapes {
    lassign $shape owner low high
    # Reserved track centres 3k+2 that could come within reach of this shape
    set first [expr {int(floor(double($low - $reach - $origin) / $pitch))}]
    set last [expr {int(ceil(double($high + $reach - $origin) / $pitch))}]
    for {set track [expr {max($first, 0)}]} {$track <= $last} {incr track} {
      if {$track % 3 != 2} {
        continue
      }
      set centre [expr {$origin + $track * $pitch}]
      if {$low < $centre + $reach && $high > $centre - $reach} {
        incr blocked
        if {$blocked <= 5} {
          lappend failures [format "M7 shape of %s at x %.3f-%.3f um reaches reserved track %d at %.3f um" \
            $owner [expr {double($low) / $dbu}] [expr {double($high) / $dbu}] $track [expr {double($centre) / $dbu}]]
        }
        break
      }
    }
  }
  puts [format "check-targets: RESULT rcu_top M7: %d shapes, %d within %.3f um of a 3k+2 track (tracks from %.3f um, pitch %.3f um, die west edge %.3f um)" \
    [llength $shapes] $blocked [expr {double($reach) / $dbu}] [expr {double($origin) / $dbu}] [expr {double($pitch) / $dbu}] [expr {double($die_west) / $dbu}]]
  if {$origin - $die_west != $width / 2} {
    lappend failures "M7 tracks start [expr {$origin - $die_west}] units from the die's west edge, not half a wire width"
  }
  if {$blocked > 5} {
    lappend failures "[expr {$blocked - 5}] more M7 shapes near reserved tracks"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "check-targets: FAIL $level $failure"
  }
  exit 1
}
puts "check-targets: PASS $level"
exit 0
