name,figure,value
prp_part,bench_idle_end_ns,10407
prp_part,bench_idle_start_ns,6407
prp_part,bench_lanes,2
prp_part,bench_pass_cycles,768
prp_part,bench_steady_end_ns,17526
prp_part,bench_steady_start_ns,6006
prp_part,cell_area_um2,12735.2
prp_part,core_area_um2,28526.2
prp_part,die_area_um2,28898.7
prp_part,excepted_endpoints,0
prp_part,exceptions,5
prp_part,hold_slack_ns,0.005363
prp_part,period_ns,1
prp_part,power_mw,42.8531
prp_part,setup_slack_ns,0.007927
prp_part,synth_cells,80048
prp_part,timed_endpoints,43236
prp_part,wire_length_um,457890
prp_top,bench_idle_end_ns,10407
prp_top,bench_idle_start_ns,6407
prp_top,bench_lanes,2
prp_top,bench_pass_cycles,768
prp_top,bench_steady_end_ns,17526
prp_top,bench_steady_start_ns,6006
prp_top,cell_area_um2,7689.24
prp_top,core_area_um2,151450
prp_top,die_area_um2,152396
prp_top,excepted_endpoints,1344
prp_top,exceptions,17
prp_top,hold_slack_ns,0.008063
prp_top,max_delays_ns,1
prp_top,pass_lane_cycles,1536
prp_top,period_ns,1
prp_top,power_mw,205.793
prp_top,setup_slack_ns,0.011306
prp_top,synth_cells,39984
prp_top,timed_endpoints,34530
prp_top,wire_length_um,520026
