name,figure,value
prp_part,bench_idle_end_ns,10407
prp_part,bench_idle_start_ns,6407
prp_part,bench_lanes,2
prp_part,bench_pass_cycles,768
prp_part,bench_steady_end_ns,17507
prp_part,bench_steady_start_ns,5987
prp_part,cell_area_um2,12484.8
prp_part,core_area_um2,28526.2
prp_part,die_area_um2,28898.7
prp_part,excepted_endpoints,0
prp_part,exceptions,5
prp_part,hold_slack_ns,0.002785
prp_part,period_ns,1
prp_part,power_mw,41.5063
prp_part,setup_slack_ns,0.006526
prp_part,synth_cells,79038
prp_part,timed_endpoints,42440
prp_part,wire_length_um,439260
