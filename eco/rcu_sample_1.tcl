# rcu_sample ECO round 1 at 1,000 ps

# 124 endpoints miss setup at SS by up to 27 ps, in six groups of long arithmetic
# paths: the normal's vector length (half sums and squares), the interpolation's
# y weights and sample value, the gather's gradient sums, the normal's reciprocal
# and its products, its inverse square root, and the refine's fraction divider.
# Every one of them starts and ends at an RVT SDFHx1, whose clock-to-output of 86
# to 160 ps is the slowest stage on the path, while most gates between are already
# LVT or SLVT. The round swaps the slowest stage of each path one threshold flavour
# faster until every endpoint has 5 ps, which moves no cell or wire, and undoes a
# swap that takes FF hold under 5 ps (or under the start's own 4.6 ps).
source eco/eco.tcl
eco_begin
eco_faster_paths 5 5

# After some 300 swaps the timer's running total of negative slack drifts (-1,198 ps
# with no endpoint failing), so arrivals are found again before the round reports.
sta::arrivals_invalid
sta::delays_invalid
eco_end
