# rcu_top scan shift mode (ps, fF)

# Clocks
set clk_period 10000
set fill_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name clk_fill -period $fill_period [get_ports clk_fill]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks clk_fill]
set_clock_uncertainty -hold 8 [get_clocks clk_fill]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift holds scan_en high, so every scan mux takes its chain input
set_case_analysis 1 [get_ports scan_en]

# Port groups
set ray_in [get_ports {ray_valid ray_data*}]
set ray_out [get_ports ray_ready]
set result_in [get_ports result_ready]
set result_out [get_ports {result_valid result_data*}]
set fill_in [get_ports {fill_valid fill_first fill_data*}]
set fill_out [get_ports fill_ready]

# Scan bits 49 to 51 carry the clk_fill chains, the rest clk chains
set scan_core_in [get_ports scan_en]
set scan_core_out {}
set scan_fill_in {}
set scan_fill_out {}
for {set bit 0} {$bit < 52} {incr bit} {
  if {$bit < 49} {
    lappend scan_core_in {*}[get_ports scan_in\[$bit\]]
    lappend scan_core_out {*}[get_ports scan_out\[$bit\]]
  } else {
    lappend scan_fill_in {*}[get_ports scan_in\[$bit\]]
    lappend scan_fill_out {*}[get_ports scan_out\[$bit\]]
  }
}
set resets [get_ports {rst_n rst_fill_n}]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [concat $ray_out $fill_out $scan_core_out $scan_fill_out]
set_load 8 $result_out

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set fill_outside [at_mean_arrival clk_fill]

# Ray stream
set_input_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] $ray_in
set_input_delay {*}$clk_outside -min 0 $ray_in
set_output_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] $ray_out
set_output_delay {*}$clk_outside -min 0 $ray_out

# Result stream
set_input_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] $result_in
set_input_delay {*}$clk_outside -min 0 $result_in
set_output_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] $result_out
set_output_delay {*}$clk_outside -min 0 $result_out

# Fill stream
set_input_delay {*}$fill_outside -max [expr {0.40 * $fill_period}] $fill_in
set_input_delay {*}$fill_outside -min 0 $fill_in
set_output_delay {*}$fill_outside -max [expr {0.40 * $fill_period}] $fill_out
set_output_delay {*}$fill_outside -min 0 $fill_out

# Scan ports
set_input_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] $scan_core_in
set_input_delay {*}$clk_outside -min 0 $scan_core_in
set_output_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] $scan_core_out
set_output_delay {*}$clk_outside -min 0 $scan_core_out
set_input_delay {*}$fill_outside -max [expr {0.40 * $fill_period}] $scan_fill_in
set_input_delay {*}$fill_outside -min 0 $scan_fill_in
set_output_delay {*}$fill_outside -max [expr {0.40 * $fill_period}] $scan_fill_out
set_output_delay {*}$fill_outside -min 0 $scan_fill_out

# Asynchronous resets
# rst_n and rst_fill_n only feed two-flop synchronizers, so we bound the wire and drop hold
set_max_delay 1000 -ignore_clock_latency -from $resets
# Hold is meaningless on an asynchronous input that the synchronizers resolve
set_false_path -hold -from $resets

# Clock domain crossings
# Every chain stays inside one clock domain, and with scan_en high every scan flop
# takes its chain input, so the crossings keep the functional bound and no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_fill] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_fill]
set_false_path -hold -from [get_clocks clk_fill] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_fill]
