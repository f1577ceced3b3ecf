name,figure,value
acu_slice,bench_accepts_per_cycle,1
acu_slice,bench_request_latency_cycles,5
acu_slice,bench_response_latency_cycles,4
acu_slice,cell_area_um2,4629.46
acu_slice,core_area_um2,10551.5
acu_slice,die_area_um2,11071.7
acu_slice,excepted_endpoints,0
acu_slice,exceptions,1
acu_slice,hold_slack_ns,0.009982
acu_slice,period_ns,1.25
acu_slice,power_mw,25.849
acu_slice,setup_slack_ns,0.105883
acu_slice,synth_cells,17939
acu_slice,timed_endpoints,41619
acu_slice,wire_length_um,182668
acu_slice_900,bench_accepts_per_cycle,1
acu_slice_900,bench_request_latency_cycles,5
acu_slice_900,bench_response_latency_cycles,4
acu_slice_900,cell_area_um2,4660.09
acu_slice_900,core_area_um2,10551.5
acu_slice_900,die_area_um2,11071.7
acu_slice_900,excepted_endpoints,0
acu_slice_900,exceptions,1
acu_slice_900,hold_slack_ns,0.009911
acu_slice_900,period_ns,1.111
acu_slice_900,power_mw,28.9761
acu_slice_900,setup_slack_ns,0.138327
acu_slice_900,synth_cells,17909
acu_slice_900,timed_endpoints,41619
acu_slice_900,wire_length_um,185760
acu_slice_eco,bench_accepts_per_cycle,1
acu_slice_eco,bench_request_latency_cycles,5
acu_slice_eco,bench_response_latency_cycles,4
acu_slice_eco,cell_area_um2,4639.4
acu_slice_eco,cells_changed,99
acu_slice_eco,core_area_um2,10551.5
acu_slice_eco,die_area_um2,11071.7
acu_slice_eco,excepted_endpoints,0
acu_slice_eco,exceptions,1
acu_slice_eco,hold_slack_ns,0.009982
acu_slice_eco,period_ns,1.25
acu_slice_eco,power_mw,25.8777
acu_slice_eco,setup_slack_ns,0.060595
acu_slice_eco,synth_cells,17996
acu_slice_eco,timed_endpoints,41639
acu_slice_eco,wire_length_um,183329
acu_slice_eco_900,bench_accepts_per_cycle,1
acu_slice_eco_900,bench_request_latency_cycles,5
acu_slice_eco_900,bench_response_latency_cycles,4
acu_slice_eco_900,cell_area_um2,4670.27
acu_slice_eco_900,cells_changed,98
acu_slice_eco_900,core_area_um2,10551.5
acu_slice_eco_900,die_area_um2,11071.7
acu_slice_eco_900,excepted_endpoints,0
acu_slice_eco_900,exceptions,1
acu_slice_eco_900,hold_slack_ns,0.009911
acu_slice_eco_900,period_ns,1.111
acu_slice_eco_900,power_mw,29.0124
acu_slice_eco_900,setup_slack_ns,0.068493
acu_slice_eco_900,synth_cells,18069
acu_slice_eco_900,timed_endpoints,41639
acu_slice_eco_900,wire_length_um,186409
acu_top,bench_atomics_per_cycle,8
acu_top,bench_uniform_atomics_per_cycle,5.312
acu_top,cell_area_um2,12596.1
acu_top,core_area_um2,145414
acu_top,die_area_um2,147463
acu_top,excepted_endpoints,0
acu_top,exceptions,1
acu_top,hold_slack_ns,0.007762
acu_top,period_ns,1.25
acu_top,power_mw,243.341
acu_top,setup_slack_ns,0.002878
acu_top,synth_cells,45869
acu_top,timed_endpoints,97279
acu_top,wire_length_um,1.73851e+06
acu_top_900,bench_atomics_per_cycle,8
acu_top_900,bench_uniform_atomics_per_cycle,5.312
acu_top_900,cell_area_um2,12433.3
acu_top_900,core_area_um2,145414
acu_top_900,die_area_um2,147463
acu_top_900,excepted_endpoints,0
acu_top_900,exceptions,1
acu_top_900,hold_slack_ns,0.007962
acu_top_900,period_ns,1.111
acu_top_900,power_mw,273.642
acu_top_900,setup_slack_ns,0.022073
acu_top_900,synth_cells,45534
acu_top_900,timed_endpoints,97279
acu_top_900,wire_length_um,1.76736e+06
acu_top_eco,bench_atomics_per_cycle,8
acu_top_eco,bench_uniform_atomics_per_cycle,5.312
acu_top_eco,cell_area_um2,12596.1
acu_top_eco,core_area_um2,145414
acu_top_eco,die_area_um2,147463
acu_top_eco,excepted_endpoints,0
acu_top_eco,exceptions,1
acu_top_eco,hold_slack_ns,0.007762
acu_top_eco,period_ns,1.25
acu_top_eco,power_mw,243.57
acu_top_eco,setup_slack_ns,0.002888
acu_top_eco,synth_cells,45869
acu_top_eco,timed_endpoints,97295
acu_top_eco,wire_length_um,1.73851e+06
acu_top_eco_900,bench_atomics_per_cycle,8
acu_top_eco_900,bench_uniform_atomics_per_cycle,5.312
acu_top_eco_900,cell_area_um2,12433.3
acu_top_eco_900,core_area_um2,145414
acu_top_eco_900,die_area_um2,147463
acu_top_eco_900,excepted_endpoints,0
acu_top_eco_900,exceptions,1
acu_top_eco_900,hold_slack_ns,0.007962
acu_top_eco_900,period_ns,1.111
acu_top_eco_900,power_mw,273.933
acu_top_eco_900,setup_slack_ns,0.022073
acu_top_eco_900,synth_cells,45534
acu_top_eco_900,timed_endpoints,97295
acu_top_eco_900,wire_length_um,1.76736e+06
