name,figure,value
amv,bench_candidate_latency_cycles,18
amv,bench_field_pairs_8x8_per_1000_cycles,3953
amv,bench_field_pairs_per_1000_cycles,4000
amv,cell_area_um2,10760.4
amv,core_area_um2,39880.5
amv,die_area_um2,41729.3
amv,die_aspect,1.97032
amv,excepted_endpoints,76
amv,exceptions,10
amv,hold_slack_ns,0.009792
amv,max_delays_ns,4.778
amv,period_ns,1.176
amv,power_mw,73.8177
amv,setup_slack_ns,0.06913
amv,synth_cells,49945
amv,timed_endpoints,46578
amv,wire_length_um,851182
amv_eco1,bench_candidate_latency_cycles,18
amv_eco1,bench_field_pairs_8x8_per_1000_cycles,3953
amv_eco1,bench_field_pairs_per_1000_cycles,4000
amv_eco1,cell_area_um2,10798.5
amv_eco1,core_area_um2,39880.5
amv_eco1,die_area_um2,41729.3
amv_eco1,die_aspect,1.97032
amv_eco1,excepted_endpoints,76
amv_eco1,exceptions,10
amv_eco1,hold_slack_ns,0.009455
amv_eco1,max_delays_ns,4.778
amv_eco1,period_ns,1.176
amv_eco1,power_mw,73.8772
amv_eco1,setup_slack_ns,0.049109
amv_eco1,synth_cells,49854
amv_eco1,timed_endpoints,46610
amv_eco1,wire_length_um,862029
