# rcu_top settings

# Floorplan
set top_channel 12.0
set macro_halo 0.0
set core_margin_y 0.54

# Placement
set place_density 0.6

# Pins and supply
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5}
set supply_pin_layer M7
set m7_supply_pitch_tracks 48

# Routing
set route_top_layer M7

# Clock tree
# Registers behind one clock gate, at most, in a group within this half perimeter (dbu)
set gate_group_size 16
set gate_group_span 20000
