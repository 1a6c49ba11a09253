name,figure,value
rsm_slice,bench_complete_latency_cycles,12
rsm_slice,bench_slice_gbps,245
rsm_slice,cell_area_um2,14764.7
rsm_slice,core_area_um2,53884.2
rsm_slice,die_area_um2,55330.5
rsm_slice,excepted_endpoints,1848
rsm_slice,exceptions,6
rsm_slice,hold_slack_ns,0.013403
rsm_slice,max_delays_ns,11
rsm_slice,period_ns,1
rsm_slice,power_mw,112.761
rsm_slice,setup_slack_ns,0.015992
rsm_slice,synth_cells,72303
rsm_slice,timed_endpoints,73973
rsm_slice,wire_length_um,1.08314e+06
rsm_top,bench_complete_latency_cycles,21
rsm_top,bench_cycles,9760
rsm_top,bench_egress_gbps,247.5
rsm_top,cell_area_um2,11010.7
rsm_top,core_area_um2,516042
rsm_top,die_area_um2,519189
rsm_top,excepted_endpoints,426
rsm_top,exceptions,11
rsm_top,hold_slack_ns,0.010416
rsm_top,max_delays_ns,1
rsm_top,period_ns,1
rsm_top,power_mw,920.685
rsm_top,setup_slack_ns,0.024949
rsm_top,synth_cells,39774
rsm_top,timed_endpoints,75858
rsm_top,wire_length_um,1.45609e+06
