# rcu_top functional mode at 1,000 ps (ps, fF)

source constraints/rcu_top.func.sdc

# Core clock
# The 1,040 ps file sets the period and setup uncertainty of clk. Creating clk again
# under its own name keeps the clock and every constraint that refers to it, so only
# the values that follow its period are set again. clk_fill stays at 1,250 ps.
set clk_period 1000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]

# Ray stream
set_input_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] $ray_in
set_output_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] $ray_out

# Result stream
set_input_delay {*}$clk_outside -max [expr {0.50 * $clk_period}] $result_in
set_output_delay {*}$clk_outside -max [expr {0.50 * $clk_period}] $result_out

# Scan ports of the clk chains
set_input_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] $scan_core_in
set_output_delay {*}$clk_outside -max [expr {0.50 * $clk_period}] $scan_core_out
