name,figure,value
decoder,bench_dec_lanes,4
decoder,bench_dec_slice_cycles,384
decoder,cell_area_um2,10674
decoder,core_area_um2,17418.6
decoder,die_area_um2,18002.5
decoder,excepted_endpoints,0
decoder,exceptions,4
decoder,hold_slack_ns,0.000232
decoder,period_ns,0.714
decoder,power_mw,42.8881
decoder,setup_slack_ns,0.001179
decoder,synth_cells,62621
decoder,timed_endpoints,53906
decoder,wire_length_um,347056
encoder,bench_enc_slice_cycles,192
encoder,cell_area_um2,14574.4
encoder,core_area_um2,34818.4
encoder,die_area_um2,35629.2
encoder,excepted_endpoints,0
encoder,exceptions,4
encoder,hold_slack_ns,0.00228
encoder,period_ns,0.714
encoder,power_mw,85.1791
encoder,setup_slack_ns,0.002182
encoder,synth_cells,81488
encoder,timed_endpoints,85256
encoder,wire_length_um,621244
splicer,bench_cycles,31687
splicer,bench_dec_lanes,4
splicer,bench_dec_slice_cycles,376
splicer,bench_enc_slice_cycles,192
splicer,bench_read_latency_cycles,8
splicer,cell_area_um2,16029.7
splicer,core_area_um2,386749
splicer,dec_samples_per_lane_cycle,1.02128
splicer,die_area_um2,409235
splicer,excepted_endpoints,46
splicer,exceptions,8
splicer,hold_slack_ns,-0.006716
splicer,max_delays_ns,0.714
splicer,period_ns,0.714
splicer,power_mw,567.948
splicer,setup_slack_ns,0.013168
splicer,synth_cells,46864
splicer,timed_endpoints,101279
splicer,wire_length_um,2.29131e+06
