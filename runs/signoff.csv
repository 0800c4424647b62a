name,figure,value
vmul_tile,bench_dependent_acc_per_cycle,1
vmul_tile,bench_lane_ops_per_cycle,1
vmul_tile,bench_madd_latency_cycles,6
vmul_tile,cell_area_um2,4005.46
vmul_tile,core_area_um2,7241.01
vmul_tile,die_area_um2,7429.97
vmul_tile,excepted_endpoints,0
vmul_tile,exceptions,2
vmul_tile,hold_slack_ns,0.008425
vmul_tile,period_ns,0.943
vmul_tile,power_mw,21.0117
vmul_tile,setup_slack_ns,0.021415
vmul_tile,synth_cells,24345
vmul_tile,timed_endpoints,14422
vmul_tile,wire_length_um,152180
vmul_top,bench_dependent_acc_per_cycle,1
vmul_top,bench_lane_ops_per_cycle,8
vmul_top,bench_madd_latency_cycles,9
vmul_top,cell_area_um2,2518.46
vmul_top,core_area_um2,9676.45
vmul_top,die_area_um2,79135.1
vmul_top,excepted_endpoints,300
vmul_top,exceptions,6
vmul_top,hold_slack_ns,0.010857
vmul_top,max_delays_ns,10.943
vmul_top,period_ns,0.943
vmul_top,power_mw,188.297
vmul_top,setup_slack_ns,0.038982
vmul_top,synth_cells,8137
vmul_top,timed_endpoints,16701
vmul_top,wire_length_um,342294
