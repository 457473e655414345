name,figure,value
tbu_slice,bench_quad_writes_per_cycle,4
tbu_slice,bench_resolve_cycles,256
tbu_slice,bench_subpass_latency_cycles,6
tbu_slice,cell_area_um2,2940.58
tbu_slice,core_area_um2,10855.6
tbu_slice,die_area_um2,11310.3
tbu_slice,excepted_endpoints,0
tbu_slice,exceptions,2
tbu_slice,hold_slack_ns,0.006088
tbu_slice,period_ns,0.909
tbu_slice,power_mw,28.4923
tbu_slice,setup_slack_ns,0.006132
tbu_slice,synth_cells,22674
tbu_slice,timed_endpoints,10192
tbu_slice,wire_length_um,135151
