# rcu_bank pins
# Every signal pin sits on the south edge, which faces the sampling partition in
# all four copies, in one group that starts at the east end, where the copies of
# a row meet. Requests, the write port, clock, reset and scan come first, and the
# responses follow in a fixed order. The pins take every M5 track, so the whole
# group stands under the logic east of the macros: at every second track the
# responses reached under the last macro, and a response register to its pin
# missed the output budget by 65.5 ps in the global route of the first run.
# The sampling partition reads the responses' positions from response_pins.txt
# and places its own pins opposite them, so each response crosses the channel
# straight.

set pin_pitch 0.048
set pin_inset 1.5
set group_gap 0.48
set request_order {req_valid req_op* req_first req_second req_x* req_y* req_z* req_f* req_yup req_zup
  wr_valid wr_ind wr_bank wr_addr* wr_data* clk rst_n scan_en scan_in* scan_out*}
set response_order {rsp_valid rsp_ok rsp_sx* grd_valid grd_ok grd_x* grd_y* grd_z*}

proc ordered_ports {order} {
  set names {}
  foreach pattern $order {
    set group {}
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if {$name ni $names && $name ni $group} {
        lappend group $name
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}
set request_pins [ordered_ports $request_order]
set response_pins [ordered_ports $response_order]

set block [ord::get_db_block]
set signal_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_count
  }
}
if {$signal_count != [llength $request_pins] + [llength $response_pins]} {
  error "pins: [llength $request_pins] request and [llength $response_pins] response pins of $signal_count"
}

# Westward from the east end, on M5 tracks (offset 0.012, pitch 0.048)
set die_width [expr {[[$block getDieArea] dx] / 1e3}]
set x [expr {floor(($die_width - $pin_inset - 0.012) / 0.048) * 0.048 + 0.012}]
foreach name $request_pins {
  place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.192} -force_to_die_boundary
  set x [expr {$x - $pin_pitch}]
}
set x [expr {$x - $group_gap}]
set offsets [open $build_dir/response_pins.txt w]
foreach name $response_pins {
  place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.192} -force_to_die_boundary
  puts $offsets [format "%s %.3f" $name [expr {$die_width - $x}]]
  set x [expr {$x - $pin_pitch}]
}
close $offsets
puts [format "pins: %d pins over %.1f um of the south edge from its east end" \
  $signal_count [expr {$die_width - $x}]]
