# rcu_bank settings

# Floorplan
set target_util 0.52
set core_margin_x 1.08
set core_margin_y 2.16
set macro_halo 2.0
set channel_rows 14.04
set index_channel_rows 10.8
set east_logic_min 6.0

# Placement
set place_density 0.6

# Pins and supply
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5}
set supply_pin_layer M6

# Routing
set route_top_layer M6
