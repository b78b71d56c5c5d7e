# rcu_sample pins
# Each bank's responses enter level with that bank's response pins, in the same
# order, so they cross the channel straight. The bank copies are placed R0 and MY
# in the north row and MX and R180 in the south row, and the column is as tall as
# both rows and the channel between them, so a bank pin at height y in the bank's
# own frame faces the column at (column height - bank height + y) in the north row
# and at (bank height - y) in the south row. The tag bus and the samples serve the
# ray loop and use the west middle channel, the hits go to the result queue in the
# east middle channel.

source $flow_dir/bank_pins.tcl

# The place stage runs this again after a first placement
clear_io_pin_constraints
set block [ord::get_db_block]
set die_height [expr {[[$block getDieArea] dy] / 1e3}]
set outline [open build/rcu_bank/outline.txt]
set bank_height [lindex [regexp -inline {die_height ([0-9.]+)} [read $outline]] 1]
close $outline
set middle [format "%.3f-%.3f" [expr {$bank_height + 0.5}] [expr {$die_height - $bank_height - 0.5}]]
set response_low [expr {$bank_height - $bank_response_span - 1.0}]
set response_high [expr {$bank_height - 1.0}]
set north [format "%.3f-%.3f" [expr {$die_height - $bank_height + $response_low}] [expr {$die_height - $bank_height + $response_high}]]
set south [format "%.3f-%.3f" [expr {$bank_height - $response_high}] [expr {$bank_height - $response_low}]]

# Response groups in the order of the bank's own pins, counted from the bank's
# south end. The IO placer fills a group upward on both edges, and the south
# row's copies are mirrored in y.
proc response_pins {bank reverse} {
  global bank_response_order
  set names {}
  foreach pattern $bank_response_order {
    set group {}
    foreach port [get_ports ${bank}_$pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  expr {$reverse ? [lreverse $names] : $names}
}
set responses [list \
  bank0 left:$north 0 \
  bank2 left:$south 1 \
  bank1 right:$north 0 \
  bank3 right:$south 1]

# The database keeps the ordered groups, and the IO placer takes them from there
# when the place stage runs this again, so they are declared only once. Their
# pins are marked FIRM to tell the two runs apart.
set first_bpin [lindex [[$block findBTerm bank0_rsp_valid] getBPins] 0]
set ordered [expr {$first_bpin ne "" && [$first_bpin getPlacementStatus] eq "FIRM"}]
set response_pins {}
foreach {bank region reverse} $responses {
  set names [response_pins $bank $reverse]
  lappend response_pins {*}$names
  set_io_pin_constraint -pin_names $names -region $region
  if {!$ordered} {
    set_io_pin_constraint -group -order -pin_names $names
  }
}
foreach name $response_pins {
  foreach bpin [[$block findBTerm $name] getBPins] {
    $bpin setPlacementStatus PLACED
  }
}

set groups [list \
  {tag_* smp_*} left:$middle \
  hit_* right:$middle \
  {clk rst_n scan_*} top:*]
foreach {patterns region} $groups {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  set_io_pin_constraint -pin_names $names -region $region
}
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -corner_avoidance 1 \
  -min_distance 1 -min_distance_in_tracks -exclude bottom:*
foreach name $response_pins {
  foreach bpin [[$block findBTerm $name] getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
