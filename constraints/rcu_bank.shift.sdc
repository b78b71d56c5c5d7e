# rcu_bank scan shift mode (ps, fF)

# Clock
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram views are typical only, so they take 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Shift holds scan_en high, so every scan mux takes its chain input
set_case_analysis 1 [get_ports scan_en]

# Drive and load
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 $outputs

# Port budgets
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set outside_delay [expr {0.40 * $clk_period}]
set_input_delay {*}$clk_outside -max $outside_delay $inputs
set_input_delay {*}$clk_outside -min 0 $inputs
set_output_delay {*}$clk_outside -max $outside_delay $outputs
set_output_delay {*}$clk_outside -min 0 $outputs
