name,figure,value
cge_slice,bench_cycles,4788
cge_slice,bench_gradient_latency,15
cge_slice,bench_one_bank_rate,0.5
cge_slice,bench_scale_rate,0.25
cge_slice,bench_spread_rate,1
cge_slice,cell_area_um2,3913.37
cge_slice,core_area_um2,7747.52
cge_slice,die_area_um2,8132.43
cge_slice,excepted_endpoints,0
cge_slice,exceptions,1
cge_slice,hold_slack_ns,0.004574
cge_slice,period_ns,0.8888
cge_slice,power_mw,28.5437
cge_slice,setup_slack_ns,0.024703
cge_slice,synth_cells,23626
cge_slice,timed_endpoints,17766
cge_slice,wire_length_um,134375
cge_slice_a1,bench_cycles,4788
cge_slice_a1,bench_gradient_latency,15
cge_slice_a1,bench_one_bank_rate,0.5
cge_slice_a1,bench_scale_rate,0.25
cge_slice_a1,bench_spread_rate,1
cge_slice_a1,cell_area_um2,3913.37
cge_slice_a1,core_area_um2,7747.52
cge_slice_a1,die_area_um2,8132.43
cge_slice_a1,excepted_endpoints,0
cge_slice_a1,exceptions,1
cge_slice_a1,hold_slack_ns,0.004574
cge_slice_a1,period_ns,0.8888
cge_slice_a1,power_mw,28.5474
cge_slice_a1,setup_slack_ns,0.024691
cge_slice_a1,synth_cells,23806
cge_slice_a1,timed_endpoints,17766
cge_slice_a1,wire_length_um,134527
cge_top,bench_cycles,4788
cge_top,bench_gradient_latency,15
cge_top,bench_one_bank_rate,0.5
cge_top,bench_scale_rate,0.25
cge_top,bench_spread_rate,1
cge_top,cell_area_um2,3327.97
cge_top,core_area_um2,41589.8
cge_top,die_area_um2,42783
cge_top,excepted_endpoints,1214
cge_top,exceptions,7
cge_top,hold_slack_ns,0.004379
cge_top,max_delays_ns,10.8888
cge_top,period_ns,0.8888
cge_top,power_mw,196.281
cge_top,setup_slack_ns,0.026646
cge_top,synth_cells,15795
cge_top,timed_endpoints,17902
cge_top,wire_length_um,279184
cge_top_a1,bench_cycles,4788
cge_top_a1,bench_gradient_latency,15
cge_top_a1,bench_one_bank_rate,0.5
cge_top_a1,bench_scale_rate,0.25
cge_top_a1,bench_spread_rate,1
cge_top_a1,cell_area_um2,3327.97
cge_top_a1,core_area_um2,41589.8
cge_top_a1,die_area_um2,42783
cge_top_a1,excepted_endpoints,1216
cge_top_a1,exceptions,7
cge_top_a1,hold_slack_ns,0.005129
cge_top_a1,max_delays_ns,10.8888
cge_top_a1,period_ns,0.8888
cge_top_a1,power_mw,196.273
cge_top_a1,setup_slack_ns,0.019386
cge_top_a1,synth_cells,15668
cge_top_a1,timed_endpoints,17906
cge_top_a1,wire_length_um,279781
