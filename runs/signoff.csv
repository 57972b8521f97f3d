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
