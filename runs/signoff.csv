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
tbu_slice,power_mw,28.4822
tbu_slice,setup_slack_ns,0.006132
tbu_slice,synth_cells,22674
tbu_slice,timed_endpoints,10192
tbu_slice,wire_length_um,135151
tbu_slice-base,bench_quad_writes_per_cycle,4
tbu_slice-base,bench_resolve_cycles,256
tbu_slice-base,bench_subpass_latency_cycles,6
tbu_slice-base,cell_area_um2,3192.06
tbu_slice-base,core_area_um2,10855.6
tbu_slice-base,die_area_um2,11310.3
tbu_slice-base,excepted_endpoints,0
tbu_slice-base,exceptions,2
tbu_slice-base,frozen_cells_displaced_pct,0.377961
tbu_slice-base,hold_slack_ns,0.007314
tbu_slice-base,period_ns,0.909
tbu_slice-base,power_mw,29.2426
tbu_slice-base,setup_slack_ns,0.004604
tbu_slice-base,synth_cells,24112
tbu_slice-base,timed_endpoints,10192
tbu_slice-base,wire_length_um,149084
tbu_top,bench_quad_writes_per_cycle,4
tbu_top,bench_resolve_cycles,256
tbu_top,bench_subpass_latency_cycles,6
tbu_top,cell_area_um2,5803.66
tbu_top,core_area_um2,146896
tbu_top,die_area_um2,149212
tbu_top,excepted_endpoints,5652
tbu_top,exceptions,8
tbu_top,hold_slack_ns,0.005096
tbu_top,max_delays_ns,12.727
tbu_top,period_ns,0.909
tbu_top,power_mw,255.182
tbu_top,setup_slack_ns,0.009531
tbu_top,synth_cells,31116
tbu_top,timed_endpoints,35087
tbu_top,wire_length_um,718581
tbu_top-unorm,bench_quad_writes_per_cycle,4
tbu_top-unorm,bench_resolve_cycles,256
tbu_top-unorm,bench_subpass_latency_cycles,6
tbu_top-unorm,cell_area_um2,5803.66
tbu_top-unorm,core_area_um2,146896
tbu_top-unorm,die_area_um2,149212
tbu_top-unorm,excepted_endpoints,5652
tbu_top-unorm,exceptions,8
tbu_top-unorm,hold_slack_ns,0.005096
tbu_top-unorm,max_delays_ns,12.727
tbu_top-unorm,period_ns,0.909
tbu_top-unorm,power_mw,261.242
tbu_top-unorm,setup_slack_ns,0.004322
tbu_top-unorm,synth_cells,31116
tbu_top-unorm,timed_endpoints,35087
tbu_top-unorm,wire_length_um,718581
