name,figure,value
amv,bench_candidate_latency_cycles,18
amv,bench_field_pairs_8x8_per_1000_cycles,3953
amv,bench_field_pairs_per_1000_cycles,4000
amv,cell_area_um2,10881.3
amv,core_area_um2,39880.5
amv,die_area_um2,41729.3
amv,die_aspect,1.97032
amv,excepted_endpoints,76
amv,exceptions,10
amv,hold_slack_ns,0.010055
amv,max_delays_ns,4.778
amv,period_ns,1.176
amv,power_mw,74.2088
amv,setup_slack_ns,0.069639
amv,synth_cells,50261
amv,timed_endpoints,46760
amv,wire_length_um,850677
amv_eco2,bench_candidate_latency_cycles,18
amv_eco2,bench_field_pairs_8x8_per_1000_cycles,3953
amv_eco2,bench_field_pairs_per_1000_cycles,4000
amv_eco2,cell_area_um2,10898.3
amv_eco2,core_area_um2,39880.5
amv_eco2,die_area_um2,41729.3
amv_eco2,die_aspect,1.97032
amv_eco2,excepted_endpoints,76
amv_eco2,exceptions,10
amv_eco2,hold_slack_ns,0.009734
amv_eco2,max_delays_ns,4.778
amv_eco2,period_ns,1.176
amv_eco2,power_mw,74.2543
amv_eco2,setup_slack_ns,0.070778
amv_eco2,synth_cells,50502
amv_eco2,timed_endpoints,46644
amv_eco2,wire_length_um,866673
