name,figure,value
decoder,bench_dec_lanes,4
decoder,bench_dec_slice_cycles,384
decoder,cell_area_um2,11004.8
decoder,core_area_um2,17418.6
decoder,die_area_um2,18002.5
decoder,excepted_endpoints,0
decoder,exceptions,4
decoder,hold_slack_ns,0.001583
decoder,period_ns,0.714
decoder,power_mw,43.6248
decoder,setup_slack_ns,0.002202
decoder,synth_cells,65330
decoder,timed_endpoints,54470
decoder,wire_length_um,352651
encoder,bench_enc_slice_cycles,192
encoder,cell_area_um2,14634.5
encoder,core_area_um2,34818.4
encoder,die_area_um2,35629.2
encoder,excepted_endpoints,0
encoder,exceptions,4
encoder,hold_slack_ns,0.00108
encoder,period_ns,0.714
encoder,power_mw,85.4174
encoder,setup_slack_ns,0.001751
encoder,synth_cells,81664
encoder,timed_endpoints,85276
encoder,wire_length_um,626662
splicer,bench_cycles,31545
splicer,bench_dec_lanes,4
splicer,bench_dec_slice_cycles,384
splicer,bench_enc_slice_cycles,192
splicer,bench_read_latency_cycles,8
splicer,cell_area_um2,16898.8
splicer,core_area_um2,386273
splicer,dec_samples_per_lane_cycle,1
splicer,die_area_um2,408748
splicer,excepted_endpoints,46
splicer,exceptions,8
splicer,hold_slack_ns,0.012144
splicer,max_delays_ns,0.714
splicer,period_ns,0.714
splicer,power_mw,572.976
splicer,setup_slack_ns,0.018077
splicer,synth_cells,46864
splicer,timed_endpoints,101279
splicer,wire_length_um,2.29222e+06
