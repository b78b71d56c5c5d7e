# ECO check: supply grid and macros of a round's result against its start

proc fail {message} {
  puts "check-eco-grid: FAIL $message"
  exit 1
}

# Every shape of the special nets (rails, straps and their vias) and every macro's
# master and place, as sorted text lines
proc frozen_lines {path} {
  if {![file exists $path]} {
    fail "no database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set shapes {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
          lappend shapes "[$net getName] via $via [$box getViaXY]"
        } else {
          lappend shapes "[$net getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
    }
  }
  return [list [lsort $shapes] [lsort $macros]]
}

# Lines of one list that the other lacks, at most five of each
proc compare {what before after} {
  set missing {}
  set extra {}
  foreach line $before {
    set seen($line) 1
  }
  foreach line $after {
    if {![info exists seen($line)]} {
      lappend extra $line
    }
    set now($line) 1
  }
  foreach line $before {
    if {![info exists now($line)]} {
      lappend missing $line
    }
  }
  foreach line [lrange $missing 0 4] {
    puts "check-eco-grid: FAIL $what of the start missing: $line"
  }
  foreach line [lrange $extra 0 4] {
    puts "check-eco-grid: FAIL $what not in the start: $line"
  }
  expr {[llength $missing] + [llength $extra]}
}

set level $::env(LEVEL)
lassign [frozen_lines $::env(ECO_START)] start_shapes start_macros
lassign [frozen_lines $::env(ECO_FINAL)] final_shapes final_macros
if {[llength $start_shapes] == 0} {
  fail "$level has no supply shapes in $::env(ECO_START)"
}
set differences [expr {[compare "supply shape" $start_shapes $final_shapes] + [compare "macro" $start_macros $final_macros]}]
puts "check-eco-grid: RESULT $level: [llength $final_shapes] supply shapes and [llength $final_macros] macros,\
  $differences differences from $::env(ECO_START)"
if {$differences > 0} {
  fail "$level grid or macros differ from the start"
}
puts "check-eco-grid: PASS $level"
