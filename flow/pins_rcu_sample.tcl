# rcu_sample pins
# Each bank's responses enter opposite that bank's own response pins, in the
# north edge for the north row and the south edge for the south row. The bar's
# west end lines up with the rows' west ends, and a bank pin that stands d um from
# its copy's east edge faces the bar at (bank width - d) for the west copies (R0
# and MX) and at (bank width + spacing + d) for the east copies (MY and R180).
# The tag bus and the samples serve the step unit in the top's west region, and
# the hits go to the result queue in its east region.

set block [ord::get_db_block]
set outline [open build/rcu_bank/outline.txt]
set bank_width [lindex [regexp -inline {die_width ([0-9.]+)} [read $outline]] 1]
close $outline
lassign [level_settings rcu_top {bank_spacing}] bank_spacing
set die_height [expr {[[$block getDieArea] dy] / 1e3}]

set offsets [open build/rcu_bank/response_pins.txt]
set response_offsets [split [string trim [read $offsets]] "\n"]
close $offsets
set banks [list \
  bank0 0 west \
  bank1 0 east \
  bank2 1 west \
  bank3 1 east]
foreach {bank south side} $banks {
  foreach line $response_offsets {
    lassign $line name offset
    set x [expr {$side eq "west" ? $bank_width - $offset : $bank_width + $bank_spacing + $offset}]
    set y [expr {$south ? 0 : $die_height}]
    place_pin -pin_name ${bank}_$name -layer M5 -location [list $x $y] -pin_size {0.024 0.192} \
      -force_to_die_boundary
  }
}

# The place stage runs this again after a first placement
clear_io_pin_constraints
set groups [list \
  {tag_* smp_* clk rst_n scan_*} left:* \
  hit_* right:*]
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
  -min_distance 1 -min_distance_in_tracks -exclude top:* -exclude bottom:*
