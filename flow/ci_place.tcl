# CI gate on one level through global placement

source $::env(FLOW_DIR)/common.tcl
read_stage_db pdn
set block [ord::get_db_block]
set problems 0

proc problem {message} {
  global problems
  incr problems
  puts "ci-place: FAIL $message"
}

# Constraints, with every warning while they are read counted as a miss
utl::teeStringBegin
set sdc_error [catch {read_sdc $::env(SDC)} sdc_message]
set sdc_log [utl::teeStringEnd]
if {$sdc_error} {
  problem "the SDC does not read: $sdc_message"
}
set sdc_warnings [regexp -all -line {^\[WARNING [A-Z]+-[0-9]+\]} $sdc_log]
if {$sdc_warnings > 0} {
  problem "$sdc_warnings warnings while reading the SDC"
}
set_layers_and_rc

# Supplies, before the cells move off their rows
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    problem "supply $net: $message"
  }
}

global_placement -timing_driven -density $place_density
write_db $::env(BUILD_DIR)/ci_gpl.odb

# Unconstrained endpoints
utl::teeStringBegin
check_setup -unconstrained_endpoints
set setup_log [utl::teeStringEnd]
if {[regexp {(\d+) unconstrained endpoint} $setup_log -> count]} {
  problem "$count unconstrained endpoints"
}

# Macros inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  problem "no macros in the database"
}
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    problem "macro $name outside the core"
  }
  lassign [$macro getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    problem "macro $name off the manufacturing grid"
  }
  if {![$macro isFixed]} {
    problem "macro $name not fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && min([$box xMax], [$other_box xMax]) > max([$box xMin], [$other_box xMin]) &&
        min([$box yMax], [$other_box yMax]) > max([$box yMin], [$other_box yMin])} {
      problem "macro $name overlaps [$other getName]"
    }
  }
}

puts "ci-place: $level [llength $macros] macros, $sdc_warnings SDC warnings, $problems problems"
if {$problems > 0} {
  exit 1
}
puts "ci-place: $level PASS"
