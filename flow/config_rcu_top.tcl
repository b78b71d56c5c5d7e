# rcu_top settings

# Floorplan
set top_aspect 1.6
set top_channel 12.0
set bank_spacing 0.024
# The bank rows stand on the die's north and south edges, so the core is the die
set core_margin_y 0.0
set macro_halo 0.0

# Placed cell area of the top's own units in top place 32 (um2), west of the
# sampling partition (ray input, ray table, arbiter, address, request and step
# units) and east of it (fill FIFO, brick loader, write data registers and result
# queue). The regions are sized from these.
set west_cell_area 3446
set east_cell_area 2285
set region_density_max 0.6

# Placement
set place_density 0.5
set legalize_displacement {200 100}

# Pins and supply
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5}
set supply_pin_layer M7
set m7_supply_pitch_tracks 48

# Routing
set route_top_layer M7
set route_spare_layer M8

# Clock tree
# clk reaches each area (west region, the channels, east region) through a trunk of
# buffers this far apart (um) and a tree per area; clk_fill stays in the east region
# and gets a tree of its own (flow/clock_trunk.tcl)
set clock_trunk_step 60
set clock_trunk_bar u_sample
set clock_trunk_other_ports {clk_fill}
# One tie cell held 70 loads across the die (result_data's constant bits among them),
# and in top sign-off 4 its net's slew was 1.03 ns at SS on 24 of them; the tree stage
# gives every load a tie cell of its own this far away (um)
set tie_separation 1
# Registers behind one clock gate, at most, in a group within this half perimeter (dbu)
set gate_group_size 16
set gate_group_span 20000

# Repair
# Setup repair works on the worst endpoint only: over all 567 failing endpoints after
# the tree it had not finished its first pass in 25 minutes (top back end 8a).
set repair_tns_percent 0

# Hold margin of the route stage's repair (ps): the top's finish stage keeps its
# routes, and on top back end 10 hold at FF went from +4.8 ps after the route stage's
# repair (margin 8 ps) to -3.1 ps on extracted parasitics (ten scan paths)
set route_hold_margin 15

# Slew margin of the route stage's repair (percent): on top sign-off 6 the
# channel nets to the banks (INVx2 and INVx3 driving 40 to 63 fF of wire) read up
# to 0.414 ns at SS after extraction, where the repair on global-route estimates
# had left them under the 0.32 ns limit
set route_slew_margin 30

# Global routing ends with its overflow, so that the congestion report can be read;
# the route stage then stops before the detailed router
set route_allow_congestion 1
