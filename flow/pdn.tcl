# Power grid stage

source $::env(FLOW_DIR)/common.tcl
read_stage_db floorplan
set block [ord::get_db_block]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

if {$level eq "rcu_top"} {
  # M7 straps are single minimum-width wires on tracks 3k and 3k+1, so every
  # track 3k+2 stays free for the chip level. The tracks count from the die's
  # west edge, and pdngen takes the offset to a strap's centre line.
  set m7_pitch 0.064
  set m7_width 0.032
  set m7_first_track 0.016
  set core_x [expr {[[$block getCoreArea] xMin] / 1e3}]
  set first [expr {3 * int(ceil(($core_x + 1.0) / (3 * $m7_pitch)))}]
  set offset [expr {$m7_first_track + $first * $m7_pitch - $core_x}]
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch - $m7_width}] \
    -pitch [expr {$m7_supply_pitch_tracks * $m7_pitch}] -offset $offset -extend_to_boundary
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

  # Partitions join the M7 straps from their own M6 supply pins
  define_pdn_grid -name partitions -macro -cells {rcu_bank rcu_sample} -voltage_domains CORE
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}
} else {
  define_pdn_grid -name rams -macro -cells {fakeram_256x64 fakeram_256x128} \
    -halo [lrepeat 4 $macro_halo] -voltage_domains CORE
  add_pdn_connect -grid rams -layers {M4 M5}
}

pdngen

# pdngen also pins the ends of lower straps that touch the die's edge, all in
# one pin per net, so the pins are rebuilt from the straps of the supply pin layer.
set pin_layer [[[ord::get_db] getTech] findLayer $supply_pin_layer]
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $pin_layer} {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $pin_layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
        $bpin setPlacementStatus FIRM
      }
    }
  }
}

write_db $build_dir/pdn.odb
