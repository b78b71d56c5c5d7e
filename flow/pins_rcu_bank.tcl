# rcu_bank pins
# Every signal pin sits on the east edge, facing the sampling column. Requests and
# write data come from the request unit in the top's middle channel, so they take
# the south end of the edge, which every copy turns toward that channel. The
# responses take the north end as one ordered group, so that each copy's responses
# cross the channel straight to the sampling column's pins for that bank, which
# are placed level with them.

source $flow_dir/bank_pins.tcl

# The place stage runs this again after a first placement
clear_io_pin_constraints
set block [ord::get_db_block]
set die_height [expr {[[$block getDieArea] dy] / 1e3}]
set response_low [expr {$die_height - $bank_response_span - 1.0}]
set response_high [expr {$die_height - 1.0}]

set response_pins {}
foreach pattern $bank_response_order {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  lappend response_pins {*}[lsort -dictionary $names]
}
set request_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $response_pins} {
    lappend request_pins [$bterm getName]
  }
}

# The database keeps the ordered group, and the IO placer takes it from there
# when the place stage runs this again, so the group is declared only once. Its
# pins are marked FIRM to tell the two runs apart.
set response_bpin [lindex [[$block findBTerm [lindex $response_pins 0]] getBPins] 0]
set response_region right:[format %.3f-%.3f $response_low $response_high]
if {$response_bpin eq "" || [$response_bpin getPlacementStatus] ne "FIRM"} {
  set_io_pin_constraint -pin_names $response_pins -region $response_region
  set_io_pin_constraint -group -order -pin_names $response_pins
} else {
  foreach name $response_pins {
    foreach bpin [[$block findBTerm $name] getBPins] {
      $bpin setPlacementStatus PLACED
    }
  }
  set_io_pin_constraint -pin_names $response_pins -region $response_region
}
set_io_pin_constraint -pin_names $request_pins -region right:1.0-$bank_request_span
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -corner_avoidance 2 \
  -min_distance 1 -min_distance_in_tracks -exclude left:* -exclude top:* -exclude bottom:*
foreach name $response_pins {
  foreach bpin [[$block findBTerm $name] getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
