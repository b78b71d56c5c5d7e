# rcu_bank pins

# Every signal pin on the east edge, facing the sampling column
set signal_pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_pins [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $signal_pins -region right:*
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -corner_avoidance 2 \
  -exclude left:* -exclude top:* -exclude bottom:*
