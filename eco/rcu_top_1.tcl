# rcu_top ECO round 1 at 1,000 ps

# The top's misses at 1,000 ps sit in the ray loop's issue stages: the ray table's
# ready flags into the arbiter's pick, and the step unit's length and move
# arithmetic. Their wires are short and their cells mostly RVT, so the round swaps
# the slowest stage of each failing path one threshold flavour faster until every
# endpoint has 5 ps, undoing a swap that takes FF hold under 5 ps (or under the
# start's own hold). A swap keeps outline, pins and wires, so nothing is routed again.
source eco/eco.tcl
source eco/top_edits.tcl
eco_begin
eco_faster_paths 5 5

# Edits for what swaps cannot reach
# A bank's scan output into scan_out[10] drives a long wire from the partition's own
# output stage, and a buffer beside the pin takes the wire (the closing round at
# 1,040 ps gave the one into scan_out[13] its buffer). The
# result queue's fill count and gate enables take result_ready from its port through
# three hold buffers, with their cells all SLVT, while every hold path through that
# port keeps over 30 ps at FF; hold buffers on failing paths are taken out where hold
# stays at 5 ps, until every endpoint has 5 ps. What is left gets its cells sized up,
# which moves them, and their nets are routed again.
if {[corner_slack ss max] < 0} {
  eco_open_route
  eco_buffer_partition_outputs 0
  eco_remove_hold_buffers 5 5
  repair_timing -setup -setup_margin 2 -repair_tns 0 -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap -skip_size_down
}

# After some hundred swaps the timer's running total of negative slack drifts,
# so arrivals are found again before the round reports.
sta::arrivals_invalid
sta::delays_invalid
eco_end
