# Flat timing of rcu_top with the partitions' netlists, one corner and mode per session
# FLAT_STEP=prepare (openroad, one level) writes a netlist and SPEF; FLAT_STEP=time (sta) times them.

proc fail {message} {
  puts "flat-timing: FAIL $message"
  exit 1
}

set step $::env(FLAT_STEP)
set work $::env(FLAT_WORK)
set platform $::env(FLOW_HOME)/platforms/asap7
set revision 1040
if {[info exists ::env(FLAT_REVISION)]} {
  set revision $::env(FLAT_REVISION)
}
if {$revision ni {1040 1000}} {
  fail "unknown revision $revision"
}
set partitions {rcu_bank rcu_sample}
set instances {u_bank0 rcu_bank u_bank1 rcu_bank u_bank2 rcu_bank u_bank3 rcu_bank u_sample rcu_sample}

# The kit's ICG cells put when "(ENA) + (!ENA * SE)" on their falling CLK to GCLK arc. OpenSTA
# then disables the default arc, so a gate that case analysis holds open (scan_en at 1 in shift)
# passes no rising edge and every register behind it goes untimed. We read copies without that
# condition, written to seq_dir, as sign-off does. An empty seq_dir reads the kit's files.
proc seq_liberty {path seq_dir} {
  if {$seq_dir eq ""} {
    return $path
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  set gates [regexp -all {cell \(ICG\w+\)} $text]
  set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$gates == 0 || $mended != $gates} {
    fail "[file tail $path]: $mended ICG fall arcs mended for $gates ICG cells"
  }
  file mkdir $seq_dir
  set copy $seq_dir/[file tail $path]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  return $copy
}

proc read_corner_libs {corner {seq_dir ""}} {
  global platform
  set lib_dir $platform/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    read_liberty [seq_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib $seq_dir]
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
  }
  # The macros have a typical view only, which every corner uses
  foreach macro {fakeram_256x64 fakeram_256x128} {
    read_liberty $lib_dir/$macro.lib
  }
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

# Signoff's own parasitics of a corner, when a full run has written them
proc signoff_spef {folder corner} {
  set aliases [dict get {SS {ss slow max} FF {ff fast min}} $corner]
  foreach path [glob -nocomplain $folder/parasitics/*.spef] {
    set stem [string tolower [file rootname [file tail $path]]]
    if {$stem in $aliases} {
      return $path
    }
  }
  return ""
}

# Register clock pins fed by an ICG output, through buffers, inverters and level boundaries
proc gated_clock_pins {clock_pins} {
  set registers [dict create]
  foreach pin $clock_pins {
    dict set registers [get_full_name $pin] $pin
  }
  set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *]
  set nets {}
  foreach pin [get_pins -quiet -of_objects $gates -filter "direction == output"] {
    lappend nets {*}[get_nets -quiet -of_objects $pin]
  }
  set gated {}
  set seen [dict create]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set name [get_full_name $load]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        if {[dict exists $registers $name]} {
          lappend gated [dict get $registers $name]
        } elseif {[get_property $load is_hierarchical]} {
          # A port's net inside the instance carries the port's name
          lappend next {*}[get_nets -quiet [string map {[ \\[ ] \\]} $name]]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} [get_property [get_cells -of_objects $load] ref_name]]} {
          foreach output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
            lappend next {*}[get_nets -quiet -of_objects $output]
          }
        }
      }
    }
    set nets $next
  }
  return $gated
}

if {$step eq "prepare"} {
  set level $::env(LEVEL)

  # Database, sign-off run and partition views of the revision
  if {$revision eq "1040"} {
    set source [pick_database flat-timing $level {close/final final route cts scan place}]
    if {$source eq ""} {
      fail "$level has no placed or routed database"
    }
    set database build/$level/$source.odb
    set signoff_run build/signoff_${level}_full
  } else {
    # The 1,000 ps revision exists only as the last ECO round on the routed 1,040 ps layout
    set source final
    set database build/eco/$level/final.odb
    if {![file exists $database]} {
      fail "$level has no 1,000 ps database ($database)"
    }
    set signed build/$level/[expr {[file exists build/$level/close/final.odb] ? "close/final" : "final"}].odb
    if {[file exists $signed] && [file mtime $signed] > [file mtime $database]} {
      puts "flat-timing: NOTE $database is older than $signed, so the ECO rounds have not seen the latest layout"
    }
    set signoff_run build/signoff_${level}_1000_full
  }
  set routed [expr {$source in {close/final final route}}]
  set tree [expr {$source in {close/final final route cts}}]
  set info [open $work/$level.source w]
  set signoff_netlist $signoff_run/layout/final.v
  set signoff_current [expr {$source in {final close/final} && [file exists $signoff_netlist] &&
    [file mtime $signoff_netlist] >= [file mtime $database]}]
  if {$source in {final close/final} && [file exists $signoff_netlist] && !$signoff_current} {
    puts "flat-timing: NOTE signoff's files of $level are older than $database, so we extract our own"
  }
  if {$source in {final close/final} && $signoff_current && [signoff_spef $signoff_run SS] ne "" && [signoff_spef $signoff_run FF] ne ""} {
    file copy -force $signoff_netlist $work/$level.v
    puts $info "$level $source $tree signoff [signoff_spef $signoff_run SS] [signoff_spef $signoff_run FF]"
    close $info
    puts "flat-timing: $level takes signoff's netlist and parasitics from $signoff_run"
    exit 0
  }
  read_db $database
  read_corner_libs SS
  if {$level eq "rcu_top"} {
    foreach block $partitions {
      if {$revision eq "1040"} {
        set view build/$block/final_views/${block}_ss.lib
        if {![file exists $view]} {
          set view build/$block/views/${block}_ss.lib
        }
      } else {
        set view build/eco/views/${block}_ss.lib
      }
      read_liberty $view
    }
  }
  # A flop named like an output bit (grd_x[0]) makes sta read that port net's SPEF nodes
  # (grd_x[0]:1) as pins of the flop, so such flops are renamed in this copy.
  set block [ord::get_db_block]
  set renamed 0
  foreach bterm [$block getBTerms] {
    set name [string map {[ \\[ ] \\]} [$bterm getName]]
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst rename "${name}_reg"
      incr renamed
    }
  }
  puts "flat-timing: $level has $renamed flops renamed apart from their ports"
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $work/$level.v
  if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $work/$level.spef
    set kind extracted
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement -spef_file $work/$level.spef
    set kind estimated
  }
  if {![file exists $work/$level.spef] || [file size $work/$level.spef] == 0} {
    fail "$level: no SPEF written"
  }
  puts $info "$level $source $tree $kind $work/$level.spef $work/$level.spef"
  close $info
  puts "flat-timing: $level from $database, parasitics $kind"
  exit 0
}

if {$step ne "time"} {
  fail "unknown step $step"
}

# Timing session
set corner $::env(CORNER)
set mode $::env(MODE)
set sources [dict create]
foreach level {rcu_top rcu_bank rcu_sample} {
  if {![file exists $work/$level.source]} {
    fail "$level was not prepared"
  }
  set handle [open $work/$level.source]
  set fields [split [string trim [read $handle]]]
  close $handle
  if {[llength $fields] != 6} {
    fail "$work/$level.source: unparsed line"
  }
  dict set sources $level $fields
}

# FLAT_KIT_SEQ=1 reads the kit's SEQ files as they are, for the selftest
set seq_dir $work/liberty/$corner.$mode
if {[info exists ::env(FLAT_KIT_SEQ)] && $::env(FLAT_KIT_SEQ) eq "1"} {
  set seq_dir ""
  puts "flat-timing: NOTE the kit's SEQ Liberty as installed, with the ICG fall arcs' condition"
}
read_corner_libs $corner $seq_dir
foreach level {rcu_bank rcu_sample rcu_top} {
  read_verilog $work/$level.v
}
link_design rcu_top

# Every partition instance must be its netlist, not a black box
foreach {instance master} $instances {
  set inner [get_cells -quiet $instance/*]
  if {[llength $inner] == 0} {
    fail "$instance ($master) has no cells after linking"
  }
}

set all_trees 1
set placed {}
set spef_column [expr {$corner eq "SS" ? 4 : 5}]
foreach level {rcu_top rcu_bank rcu_sample} {
  lassign [dict get $sources $level] name stage tree kind
  set spef [lindex [dict get $sources $level] $spef_column]
  if {!$tree} {
    set all_trees 0
  }
  if {$kind eq "estimated"} {
    lappend placed $level
  }
  puts "flat-timing: $level netlist from $stage, parasitics $kind ($spef)"
  set handle [open $spef]
  set header [read $handle 2000]
  close $handle
  if {![regexp -line {^\*DIVIDER (\S+)} $header -> divider] || $divider ne "/"} {
    fail "$spef has no '*DIVIDER /' line, which reading it under an instance path needs"
  }
  if {$level eq "rcu_top"} {
    read_spef $spef
  } else {
    foreach {instance master} $instances {
      if {$master eq $level} {
        read_spef -path $instance $spef
      }
    }
  }
}
if {[llength $placed]} {
  puts "flat-timing: NOTE placed databases with estimated parasitics for [join $placed {, }], not routed"
}

# Propagated clocks only once every level has its tree, else the top's clock net would be one unbuffered wire
if {$all_trees} {
  set ::clock_tree_built 1
}
# Shift runs at 10 ns in both revisions, so only func has a 1,000 ps file
set sdc constraints/rcu_top.$mode.sdc
if {$revision eq "1000" && $mode eq "func"} {
  set sdc constraints/rcu_top_1000.func.sdc
}
if {[info exists ::env(FLAT_SDC)]} {
  set sdc $::env(FLAT_SDC)
}
puts "flat-timing: $revision ps revision, constraints $sdc"
sta::redirect_string_begin
read_sdc $sdc
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
set missing [regexp -all -inline -line {^.*not found.*$} $sdc_log]
set sdc_problem ""
if {[llength $missing]} {
  set sdc_problem "[llength $missing] names in $sdc match nothing in the netlist, first: [lindex $missing 0]"
  puts "flat-timing: NOTE $sdc_problem"
}
if {$all_trees} {
  set_propagated_clock [all_clocks]
  puts "flat-timing: clocks propagated through every level's tree"
} else {
  puts "flat-timing: NOTE ideal clocks, since not every level has a clock tree yet"
}

# Annotation summary: nets with a load but no parasitics, and nets with only part of them
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "no parasitic annotation summary"
}
puts "flat-timing: RESULT $corner $mode annotation: $unannotated drivers without parasitics, $partial partly without"

# Registers: every clock pin must see both clock edges, and every register behind a
# clock gate must end a timed path
set clock_pins [all_registers -clock_pins]
set register_count [llength $clock_pins]
if {$register_count == 0} {
  fail "$corner $mode: no register clock pins"
}
set unclocked [dict create]
foreach pin $clock_pins {
  if {[string match *INF* [get_property $pin arrival_max_rise]] ||
      [string match *INF* [get_property $pin arrival_max_fall]]} {
    dict set unclocked [get_full_name $pin] 1
  }
}
set timed_registers [dict create]
foreach pin [all_registers -data_pins] {
  if {![string match *INF* [get_property $pin slack_max]]} {
    set name [get_full_name $pin]
    dict set timed_registers [string range $name 0 [string last / $name]-1] 1
  }
}
set gated [gated_clock_pins $clock_pins]
set gated_unclocked 0
set gated_untimed {}
foreach pin $gated {
  set name [get_full_name $pin]
  if {[dict exists $unclocked $name]} {
    incr gated_unclocked
  }
  if {![dict exists $timed_registers [string range $name 0 [string last / $name]-1]]} {
    lappend gated_untimed $name
  }
}
set gated_count [llength $gated]
puts [format "flat-timing: RESULT %s %s registers: %d of %d clocked, %d timed; behind clock gates %d, of which %d clocked and %d timed" \
  $corner $mode [expr {$register_count - [dict size $unclocked]}] $register_count [dict size $timed_registers] \
  $gated_count [expr {$gated_count - $gated_unclocked}] [expr {$gated_count - [llength $gated_untimed]}]]
# Slack means little while registers go untimed, so this fails at once
if {$gated_count == 0} {
  fail "$corner $mode: no register found behind a clock gate"
}
if {[dict size $unclocked]} {
  fail "$corner $mode: [dict size $unclocked] register clock pins see no clock on one edge, first: [lindex [dict keys $unclocked] 0]"
}
if {[llength $gated_untimed]} {
  fail "$corner $mode: [llength $gated_untimed] registers behind clock gates end no timed path, first: [lindex $gated_untimed 0]"
}

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
if {$setup eq "" || $hold eq ""} {
  fail "$corner $mode: no slack reported"
}
set setup_ps [expr {$setup * 1e12}]
set hold_ps [expr {$hold * 1e12}]

# Paths through the partitions' pins, the ones that only a flat run times whole
set boundary {}
foreach {instance master} $instances {
  foreach pin [get_pins -of_objects [get_cells $instance]] {
    if {![string match */clk [get_full_name $pin]]} {
      lappend boundary $pin
    }
  }
}
foreach {delay check} {max setup min hold} {
  set path [lindex [find_timing_paths -through $boundary -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    fail "$corner $mode: no $check path through the partitions' pins"
  }
  puts [format "flat-timing: RESULT %s %s across partition pins: worst %s %.1f ps, %s to %s" $corner $mode $check \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

puts "flat-timing: worst setup paths, $corner $mode"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout}
puts "flat-timing: worst hold paths, $corner $mode"
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout}

puts [format "flat-timing: RESULT %s %s setup %.1f ps hold %.1f ps" $corner $mode $setup_ps $hold_ps]
if {$setup_ps < 0 || $hold_ps < 0} {
  puts "flat-timing: FAIL $corner $mode has negative slack"
  exit 1
}
if {$sdc_problem ne ""} {
  puts "flat-timing: FAIL $corner $mode: $sdc_problem"
  exit 1
}
puts "flat-timing: PASS $corner $mode"
exit 0
