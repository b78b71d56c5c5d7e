# Scan flush, netlist side: write one level's netlist and trace its chains port to port

set level $::env(LEVEL)
set database $::env(DB)
set netlist_out $::env(NETLIST_OUT)
set chains_out $::env(CHAINS_OUT)

if {![file exists $database]} {
  puts "scan-flush: FAIL no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
write_verilog $netlist_out

# Walk from one net to the next chain element, through buffers and inverters.
# Each end is {kind object inversions}, with kind flop, partition or port.
proc chain_ends {net inversions depth} {
  if {$depth > 64} {
    error "scan-flush: buffer tree deeper than 64 at [$net getName]"
  }
  set ends {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend ends [list port $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set cell [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {[string match scan_in* $pin]} {
        lappend ends [list partition $iterm $inversions]
      }
    } elseif {[string match SDF* $cell]} {
      if {$pin eq "SI"} {
        lappend ends [list flop $inst $inversions]
      }
    } elseif {[regexp {^(BUF|HB)} $cell] && $pin eq "A"} {
      lappend ends {*}[chain_ends [[$inst findITerm Y] getNet] $inversions [expr {$depth + 1}]]
    } elseif {[string match INV* $cell] && $pin eq "A"} {
      lappend ends {*}[chain_ends [[$inst findITerm Y] getNet] [expr {$inversions + 1}] [expr {$depth + 1}]]
    }
  }
  return $ends
}

proc bit_of {name} {
  if {![regexp {\[([0-9]+)\]$} $name -> bit]} {
    error "scan-flush: no bit index in $name"
  }
  return $bit
}

# One line per chain element: chain bit, kind, name, inversions before it
set out [open $chains_out w]
set failed 0
set chain_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [string match scan_in* [$bterm getName]]} {
    lappend chain_ports [list [bit_of [$bterm getName]] $bterm]
  }
}
if {![llength $chain_ports]} {
  puts "scan-flush: FAIL $level has no scan_in ports"
  exit 1
}
foreach entry [lsort -integer -index 0 $chain_ports] {
  lassign $entry bit bterm
  set net [$bterm getNet]
  set visited [dict create]
  set flops 0
  while 1 {
    if {$net eq "NULL"} {
      puts "scan-flush: FAIL chain $bit stops at an unconnected pin"
      incr failed
      break
    }
    set ends [chain_ends $net 0 0]
    if {[llength $ends] != 1} {
      puts "scan-flush: FAIL chain $bit: net [$net getName] leads to [llength $ends] chain elements"
      incr failed
      break
    }
    lassign [lindex $ends 0] kind object inversions
    if {$kind eq "port"} {
      puts $out "$bit port [$object getName] $inversions"
      break
    }
    if {$kind eq "flop"} {
      set name [$object getName]
      if {[dict exists $visited $name]} {
        puts "scan-flush: FAIL chain $bit loops at $name"
        incr failed
        break
      }
      dict set visited $name 1
      incr flops
      puts $out "$bit flop $name $inversions [[$object getMaster] getName]"
      set net [[$object findITerm QN] getNet]
      continue
    }
    # A partition: its chain leaves on the scan_out bit of the same index
    set inst [$object getInst]
    set pin [[$object getMTerm] getName]
    set index [bit_of $pin]
    puts $out "$bit partition [$inst getName] $inversions [[$inst getMaster] getName] $index"
    set exit_pin [$inst findITerm "scan_out\[$index\]"]
    if {$exit_pin eq "NULL"} {
      puts "scan-flush: FAIL chain $bit: [$inst getName] has no scan_out\[$index\]"
      incr failed
      break
    }
    set net [$exit_pin getNet]
  }
  puts "scan-flush: $level chain $bit traced, $flops own flops"
}
close $out
if {$failed} {
  puts "scan-flush: FAIL $level, $failed chains could not be traced"
  exit 1
}
exit 0
