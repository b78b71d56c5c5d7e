# rcu_sample pins
# Bank responses enter straight across the channel from each bank. The tag bus
# and the samples use the top's west middle channel, the hits its east one.

set block [ord::get_db_block]
set die_height [expr {[[$block getDieArea] dy] / 1e3}]
set outline [open build/rcu_bank/outline.txt]
set bank_height [lindex [regexp -inline {die_height ([0-9.]+)} [read $outline]] 1]
close $outline
set middle [format "%.3f-%.3f" [expr {$bank_height + 0.5}] [expr {$die_height - $bank_height - 0.5}]]
set north [format "%.3f-%.3f" [expr {$die_height - $bank_height + 1.0}] [expr {$die_height - 1.0}]]
set south [format "%.3f-%.3f" 1.0 [expr {$bank_height - 1.0}]]

set groups [list \
  bank0_* left:$north \
  bank2_* left:$south \
  bank1_* right:$north \
  bank3_* right:$south \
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
