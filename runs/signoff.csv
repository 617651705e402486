name,figure,value
bgu,bench_cycles,31089
bgu,bench_flat_pair_clocks,5
bgu,bench_shortband_stall_cycles,15210
bgu,bench_slice_latency_cycles,14
bgu,bench_slice_pixel_clocks,1
bgu,cell_area_um2,15744.5
bgu,core_area_um2,64388.1
bgu,die_area_um2,66631.3
bgu,excepted_endpoints,34056
bgu,exceptions,15
bgu,hold_slack_ns,0.001786
bgu,max_delays_ns,10.943
bgu,period_ns,0.943
bgu,power_mw,61.9424
bgu,setup_slack_ns,0.004087
bgu,synth_cells,100842
bgu,timed_endpoints,84769
bgu,wire_length_um,619647
bgu_compact,bench_cycles,31089
bgu_compact,bench_flat_pair_clocks,5
bgu_compact,bench_shortband_stall_cycles,15210
bgu_compact,bench_slice_latency_cycles,14
bgu_compact,bench_slice_pixel_clocks,1
bgu_compact,cell_area_um2,15748.7
bgu_compact,core_area_um2,50911
bgu_compact,die_area_um2,52907.9
bgu_compact,excepted_endpoints,34110
bgu_compact,exceptions,15
bgu_compact,hold_slack_ns,0.005058
bgu_compact,max_delays_ns,10.943
bgu_compact,period_ns,0.943
bgu_compact,power_mw,62.1848
bgu_compact,setup_slack_ns,0.005801
bgu_compact,synth_cells,100842
bgu_compact,timed_endpoints,84850
bgu_compact,wire_length_um,603758
bgu_fast,bench_cycles,31104
bgu_fast,bench_flat_pair_clocks,5
bgu_fast,bench_shortband_stall_cycles,15210
bgu_fast,bench_slice_latency_cycles,14
bgu_fast,bench_slice_pixel_clocks,1
bgu_fast,cell_area_um2,16095.8
bgu_fast,core_area_um2,64388.1
bgu_fast,die_area_um2,66631.3
bgu_fast,excepted_endpoints,34660
bgu_fast,exceptions,15
bgu_fast,hold_slack_ns,0.000319
bgu_fast,max_delays_ns,10.87
bgu_fast,period_ns,0.87
bgu_fast,power_mw,68.201
bgu_fast,setup_slack_ns,0.002178
bgu_fast,synth_cells,100842
bgu_fast,timed_endpoints,85675
bgu_fast,wire_length_um,623477
bgu_range,bench_cycles,31089
bgu_range,bench_flat_pair_clocks,5
bgu_range,bench_shortband_stall_cycles,15210
bgu_range,bench_slice_latency_cycles,15
bgu_range,bench_slice_pixel_clocks,1
bgu_range,cell_area_um2,15838.3
bgu_range,core_area_um2,64388.1
bgu_range,die_area_um2,66631.3
bgu_range,excepted_endpoints,34298
bgu_range,exceptions,15
bgu_range,hold_slack_ns,0.001956
bgu_range,max_delays_ns,10.943
bgu_range,period_ns,0.943
bgu_range,power_mw,62.1263
bgu_range,setup_slack_ns,0.004187
bgu_range,synth_cells,101298
bgu_range,timed_endpoints,85172
bgu_range,wire_length_um,637001
