# rcu_sample functional mode at 1,000 ps (ps, fF)

source constraints/rcu_sample.func.sdc

# Clock
# The 1,040 ps file sets the period and the setup uncertainty. A second create_clock
# under the same name keeps the clock and every constraint that refers to it, so only
# the values that scale with the period are set again.
set clk_period 1000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]

# Port budgets, 70% of the shorter cycle
set outside_delay [expr {0.70 * $clk_period}]
set_input_delay {*}$clk_outside -max $outside_delay $inputs
set_output_delay {*}$clk_outside -max $outside_delay $outputs
