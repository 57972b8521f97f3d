name,figure,value
amv,bench_candidate_latency_cycles,18
amv,bench_field_pairs_8x8_per_1000_cycles,3953
amv,bench_field_pairs_per_1000_cycles,4000
amv,cell_area_um2,10898.3
amv,core_area_um2,39880.5
amv,die_area_um2,41729.3
amv,die_aspect,1.97032
amv,excepted_endpoints,76
amv,exceptions,10
amv,hold_slack_ns,0.009575
amv,max_delays_ns,4.778
amv,period_ns,1.176
amv,power_mw,74.2503
amv,setup_slack_ns,0.070805
amv,synth_cells,49854
amv,timed_endpoints,46640
amv,wire_length_um,866491
