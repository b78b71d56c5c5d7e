name,figure,value
rcu_bank,bench_cycles,35316
rcu_bank,bench_throughput_pct,104.69
rcu_bank,cell_area_um2,1126.84
rcu_bank,core_area_um2,13882
rcu_bank,die_area_um2,14740.3
rcu_bank,excepted_endpoints,0
rcu_bank,exceptions,2
rcu_bank,hold_slack_ns,0.004788
rcu_bank,period_ns,1.04
rcu_bank,power_mw,24.2717
rcu_bank,setup_slack_ns,0.011499
rcu_bank,synth_cells,6434
rcu_bank,timed_endpoints,4254
rcu_bank,wire_length_um,66987.6
