name,figure,value
vmul_tile,bench_dependent_acc_per_cycle,1
vmul_tile,bench_lane_ops_per_cycle,1
vmul_tile,bench_madd_latency_cycles,6
vmul_tile,cell_area_um2,3990.68
vmul_tile,core_area_um2,7241.01
vmul_tile,die_area_um2,7429.97
vmul_tile,excepted_endpoints,0
vmul_tile,exceptions,2
vmul_tile,hold_slack_ns,0.007152
vmul_tile,period_ns,0.943
vmul_tile,power_mw,20.9896
vmul_tile,setup_slack_ns,0.014189
vmul_tile,synth_cells,24345
vmul_tile,timed_endpoints,14422
vmul_tile,wire_length_um,149217
