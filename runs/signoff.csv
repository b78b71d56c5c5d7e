name,figure,value
rcu_bank,bench_cycles,35381
rcu_bank,bench_throughput_pct,104.6
rcu_bank,cell_area_um2,1032.15
rcu_bank,core_area_um2,13879
rcu_bank,die_area_um2,14759.6
rcu_bank,excepted_endpoints,0
rcu_bank,exceptions,2
rcu_bank,hold_slack_ns,0.004176
rcu_bank,period_ns,1.04
rcu_bank,power_mw,23.6938
rcu_bank,setup_slack_ns,0.012643
rcu_bank,synth_cells,5991
rcu_bank,timed_endpoints,4290
rcu_bank,wire_length_um,74853.3
rcu_bank_1000,bench_cycles,35381
rcu_bank_1000,bench_throughput_pct,104.6
rcu_bank_1000,cell_area_um2,1032.15
rcu_bank_1000,core_area_um2,13879
rcu_bank_1000,die_area_um2,14759.6
rcu_bank_1000,eco_cells,0
rcu_bank_1000,excepted_endpoints,0
rcu_bank_1000,exceptions,2
rcu_bank_1000,hold_slack_ns,0.00425
rcu_bank_1000,period_ns,1
rcu_bank_1000,power_mw,24.3203
rcu_bank_1000,setup_slack_ns,0.004626
rcu_bank_1000,synth_cells,5991
rcu_bank_1000,timed_endpoints,4290
rcu_bank_1000,wire_length_um,74853.3
rcu_sample,bench_cycles,35381
rcu_sample,bench_throughput_pct,104.6
rcu_sample,cell_area_um2,4546.99
rcu_sample,core_area_um2,7201.35
rcu_sample,die_area_um2,8632.01
rcu_sample,excepted_endpoints,0
rcu_sample,exceptions,2
rcu_sample,hold_slack_ns,0.004592
rcu_sample,period_ns,1.04
rcu_sample,power_mw,11.4458
rcu_sample,setup_slack_ns,0.011768
rcu_sample,synth_cells,26723
rcu_sample,timed_endpoints,19010
rcu_sample,wire_length_um,137654
rcu_sample_1000,bench_cycles,35381
rcu_sample_1000,bench_throughput_pct,104.6
rcu_sample_1000,cell_area_um2,4546.99
rcu_sample_1000,core_area_um2,7201.35
rcu_sample_1000,die_area_um2,8632.01
rcu_sample_1000,eco_cells,0
rcu_sample_1000,excepted_endpoints,0
rcu_sample_1000,exceptions,2
rcu_sample_1000,hold_slack_ns,0.004592
rcu_sample_1000,period_ns,1
rcu_sample_1000,power_mw,11.9071
rcu_sample_1000,setup_slack_ns,0.005212
rcu_sample_1000,synth_cells,26723
rcu_sample_1000,timed_endpoints,19010
rcu_sample_1000,wire_length_um,137654
rcu_top,bench_cycles,35381
rcu_top,bench_throughput_pct,104.6
rcu_top,cell_area_um2,6881.88
rcu_top,core_area_um2,88487.9
rcu_top,die_area_um2,88487.9
rcu_top,excepted_endpoints,568
rcu_top,exceptions,14
rcu_top,hold_slack_ns,0.004658
rcu_top,max_delays_ns,1
rcu_top,period_ns,1.04
rcu_top,power_mw,119.314
rcu_top,setup_slack_ns,0.00349
rcu_top,synth_cells,29722
rcu_top,timed_endpoints,43144
rcu_top,wire_length_um,416472
rcu_top_1000,bench_cycles,35381
rcu_top_1000,bench_throughput_pct,104.6
rcu_top_1000,cell_area_um2,6881.47
rcu_top_1000,core_area_um2,88487.9
rcu_top_1000,die_area_um2,88487.9
rcu_top_1000,eco_cells,1
rcu_top_1000,excepted_endpoints,568
rcu_top_1000,exceptions,14
rcu_top_1000,hold_slack_ns,0.000428
rcu_top_1000,max_delays_ns,1
rcu_top_1000,period_ns,1
rcu_top_1000,power_mw,122.786
rcu_top_1000,setup_slack_ns,0.00503
rcu_top_1000,synth_cells,29722
rcu_top_1000,timed_endpoints,43144
rcu_top_1000,wire_length_um,416451
