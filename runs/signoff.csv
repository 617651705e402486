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
