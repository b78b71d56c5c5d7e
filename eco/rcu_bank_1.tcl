# rcu_bank ECO round 1 at 1,000 ps

# Fifteen endpoints miss setup at SS by up to 25 ps, all on long arithmetic paths (the
# gradient's x term and outputs, the response's sx, the row-weight products and one
# memory read) that still pass RVT and LVT stages and RVT flops. The round swaps those
# stages one threshold flavour faster, slowest first, which moves no cell or wire, and
# undoes a swap that takes FF hold under 5 ps.
source eco/eco.tcl
eco_begin
eco_faster_paths 5 5
eco_end
