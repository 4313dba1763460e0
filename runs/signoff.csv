name,figure,value
cge_slice,bench_cycles,4774
cge_slice,bench_gradient_latency,15
cge_slice,bench_one_bank_rate,0.5
cge_slice,bench_scale_rate,0.25
cge_slice,bench_spread_rate,1
cge_slice,cell_area_um2,3873.51
cge_slice,core_area_um2,7747.52
cge_slice,die_area_um2,8132.43
cge_slice,excepted_endpoints,0
cge_slice,exceptions,1
cge_slice,hold_slack_ns,0.005655
cge_slice,period_ns,0.8888
cge_slice,power_mw,29.085
cge_slice,setup_slack_ns,-0.043406
cge_slice,synth_cells,23626
cge_slice,timed_endpoints,17766
cge_slice,wire_length_um,258682
