# rcu_top ECO round 2 at 1,000 ps

# Round 1's buffer beside u_bank2/scan_out[2] was legalized away from the pin, and
# top 1,000 ps sign-off 1 read the path to scan_out[10] 16.1 ps short, with the
# buffer an RVT BUFx4f and every other stage SLVT. The round swaps the failing paths'
# stages one flavour faster as round 1 does, and sizes up what is left.
source eco/eco.tcl
eco_begin
eco_faster_paths 5 5
if {[corner_slack ss max] < 0} {
  eco_open_route
  repair_timing -setup -setup_margin 2 -repair_tns 0 -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap -skip_size_down
}
sta::arrivals_invalid
sta::delays_invalid
eco_end
