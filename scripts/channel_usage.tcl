# Global-route usage of the channels beside the sampling bar, by stretch and layer
# Reads a database with global-route guides (DB, default the top's groute.odb) and
# prints, for each stretch of each channel, the most nets that run along it on M2, M4
# and M6 at any point of the stretch.

set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : "build/rcu_top/groute.odb"}]
if {![file exists $db_file]} {
  error "channel_usage: no database $db_file"
}
read_db $db_file
set block [ord::get_db_block]

proc inst_box {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "channel_usage: no instance $name"
  }
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
lassign [inst_box u_sample] bar_x1 bar_y1 bar_x2 bar_y2
lassign [inst_box u_bank0] - north_y - -
lassign [inst_box u_bank2] - - - south_y

# Stretches end at the two pin groups of each row, read from the bank pins' positions
proc pin_span {bank} {
  set inst [[ord::get_db_block] findInst $bank]
  set low ""
  set high ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set x [lindex [$iterm getAvgXY] 1]
    if {$low eq "" || $x < $low} {
      set low $x
    }
    if {$high eq "" || $x > $high} {
      set high $x
    }
  }
  list $low $high
}

# Horizontal guides in a channel, by layer
set guides [dict create]
set guide_count 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer ni {M2 M4 M6}} {
      continue
    }
    set box [$guide getBox]
    dict lappend guides $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr guide_count
  }
}
if {$guide_count == 0} {
  error "channel_usage: $db_file has no global-route guides"
}

proc usage {layer x y1 y2} {
  global guides
  set count 0
  if {![dict exists $guides $layer]} {
    return 0
  }
  foreach box [dict get $guides $layer] {
    lassign $box bx1 by1 bx2 by2
    set middle [expr {($by1 + $by2) / 2}]
    if {$bx1 <= $x && $x < $bx2 && $middle >= $y1 && $middle < $y2} {
      incr count
    }
  }
  return $count
}

puts [format "%-8s %-30s %16s %5s %5s %5s %5s" channel stretch x_um M2 M4 M6 total]
foreach {channel y1 y2 west east} [list north $bar_y2 $north_y u_bank0 u_bank1 south $south_y $bar_y1 u_bank2 u_bank3] {
  lassign [pin_span $west] west_low west_high
  lassign [pin_span $east] east_low east_high
  set stretches [list \
    "west region to $west's pins" $bar_x1 $west_low \
    "over $west's pins" $west_low $west_high \
    "between the pin groups" $west_high $east_low \
    "over $east's pins" $east_low $east_high \
    "$east's pins to east region" $east_high $bar_x2]
  foreach {name x1 x2} $stretches {
    set worst {0 0 0 0}
    for {set x [expr {$x1 + 500}]} {$x < $x2} {incr x 1000} {
      set counts [lmap layer {M2 M4 M6} {usage $layer $x $y1 $y2}]
      set total [tcl::mathop::+ {*}$counts]
      if {$total > [lindex $worst 3]} {
        set worst [list {*}$counts $total]
      }
    }
    puts [format "%-8s %-30s %7.1f to %5.1f %5d %5d %5d %5d" $channel $name \
      [expr {$x1 / 1e3}] [expr {$x2 / 1e3}] {*}$worst]
  }
}
